#!/usr/bin/env python3
"""RTL activity of one level of the block as set_power_activity commands for its netlist"""

import argparse
import re
import sys


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="dotted path of the level's instance in the VCD")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--netlist", required=True, help="the level's gate-level Verilog")
    parser.add_argument("--macro-pins", required=True, help="output pins of the macros, one 'instance pin' a line")
    parser.add_argument("--tcl", required=True, help="activity commands to write")
    return parser.parse_args()


def netlist_names(path):
    """Register bits by RTL name, clock-gate instances and input ports"""
    # Synthesis keeps a register bit's RTL name in its flop's instance name,
    # ahead of a cell suffix such as $_DFFE_PP_, while its nets are renamed
    registers = {}
    gates = set()
    inputs = set()
    cell = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(")
    port = re.compile(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\w+);")
    with open(path) as netlist:
        for line in netlist:
            match = port.match(line)
            if match:
                inputs.add(match.group(2))
                continue
            match = cell.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master.startswith(("SDFH", "DFFHQN")) and "$_" in name:
                registers[name.split("$_")[0]] = name
            elif master.startswith("ICG"):
                gates.add(name)
    return registers, gates, inputs


def macro_pins(path):
    """Output pins of the memories and partitions by their RTL names"""
    pins = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) != 2:
                sys.exit(f"{path}: unparsed line {line!r}")
            instance = words[0].replace("\\", "")
            pins[f"{instance}.{words[1]}"] = f"{escape(instance)}/{words[1]}"
    return pins


def read_vcd(path, scope, start, end):
    """Toggles and time high of every bit below scope, from start to end (ps)"""
    prefix = scope.split(".")
    stack = []
    bits_of = {}  # id code -> list of bit names, MSB first
    header = True
    value = {}
    since = {}
    toggles = {}
    high = {}
    time = 0

    def change(code, bits):
        old = value[code]
        if len(bits) < len(old):
            bits = bits.rjust(len(old), "0" if bits[0] in "01" else bits[0])
        if time > start:
            elapsed = min(time, end) - max(since[code], start)
            for k, (before, after) in enumerate(zip(old, bits)):
                if before == "1":
                    high[code][k] += elapsed
                if before != after and before in "01" and after in "01":
                    toggles[code][k] += 1
        value[code] = bits
        since[code] = time

    with open(path) as vcd:
        for line in vcd:
            if header:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var" and stack[: len(prefix)] == prefix:
                    width, code, name = int(words[2]), words[3], words[4]
                    path_name = ".".join(stack[len(prefix):] + [name])
                    if width == 1:
                        names = [path_name]
                    else:
                        msb, lsb = (int(x) for x in re.match(r"\[(-?\d+):(-?\d+)\]", words[5]).groups())
                        step = -1 if msb >= lsb else 1
                        names = [f"{path_name}[{i}]" for i in range(msb, lsb + step, step)]
                    bits_of.setdefault(code, []).extend(names)
                    if code not in value:
                        value[code] = "x" * width
                        since[code] = 0
                        toggles[code] = [0] * width
                        high[code] = [0] * width
                elif words[0] == "$enddefinitions":
                    header = False
                continue
            if time > end:
                break
            kind = line[0]
            if kind == "#":
                time = int(line[1:])
            elif kind in "01xzXZ":
                code = line[1:].strip()
                if code in value:
                    change(code, kind.lower())
            elif kind == "b":
                bits, code = line[1:].split()
                if code in value:
                    change(code, bits.lower())

    if time < end:
        sys.exit(f"{path} ends at {time} ps, before the window ends at {end} ps")
    time = end
    for code in value:
        change(code, value[code])

    result = {}
    for code, names in bits_of.items():
        width = len(value[code])
        for k, name in enumerate(names):
            result[name] = (toggles[code][k % width], high[code][k % width])
    return result


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    args = parse_args()
    start = round(args.from_ns * 1000)
    end = round(args.to_ns * 1000)
    if end <= start:
        sys.exit("empty window")
    registers, gates, inputs = netlist_names(args.netlist)
    outputs = macro_pins(args.macro_pins)
    signals = read_vcd(args.vcd, args.scope, start, end)
    if not signals:
        sys.exit(f"no signals below {args.scope} in {args.vcd}")
    if not registers:
        sys.exit(f"no registers in {args.netlist}")
    window = end - start

    # Density in transitions per ps; a register's QN is its RTL value inverted
    lines = []
    matched_registers = 0
    toggling_registers = 0
    for rtl_name, instance in sorted(registers.items()):
        if rtl_name not in signals:
            continue
        toggles, high = signals[rtl_name]
        matched_registers += 1
        toggling_registers += toggles > 0
        lines.append(f"set_power_activity -pins [activity_pin {{{escape(instance)}/QN}}] "
                     f"-density {toggles / window:.6g} -duty {1.0 - high / window:.4f}")
    matched_gates = 0
    for gate in sorted(gates):
        if f"{gate}.GCLK" in signals:
            toggles, high = signals[f"{gate}.GCLK"]
            matched_gates += 1
            lines.append(f"set_power_activity -pins [activity_pin {{{escape(gate)}/GCLK}}] "
                         f"-density {toggles / window:.6g} -duty {high / window:.4f}")

    # Memory and partition outputs, which the timer can't propagate
    matched_pins = 0
    for name, pin in sorted(outputs.items()):
        if name not in signals:
            continue
        toggles, high = signals[name]
        matched_pins += 1
        lines.append(f"set_power_activity -pins [activity_pin {{{pin}}}] "
                     f"-density {toggles / window:.6g} -duty {high / window:.4f}")

    matched_inputs = 0
    for name, (toggles, high) in sorted(signals.items()):
        base = name.split("[")[0]
        if "." in name or base not in inputs or base == "clk_root":
            continue
        matched_inputs += 1
        lines.append(f"set_power_activity -input_ports [activity_port {{{name}}}] "
                     f"-density {toggles / window:.6g} -duty {high / window:.4f}")

    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
        out.write(f"set annotated_registers {matched_registers}\n")
        out.write(f"set netlist_registers {len(registers)}\n")
        out.write(f"set toggling_registers {toggling_registers}\n")
        out.write(f"set annotated_gates {matched_gates}\n")
        out.write(f"set netlist_gates {len(gates)}\n")
        out.write(f"set annotated_inputs {matched_inputs}\n")
        out.write(f"set annotated_macro_pins {matched_pins}\n")
        out.write(f"set macro_pins {len(outputs)}\n")
        out.write(f"set window_ns {window / 1000.0}\n")
    print(f"{args.vcd}: {matched_registers} of {len(registers)} registers ({toggling_registers} toggling), "
          f"{matched_gates} of {len(gates)} clock gates, {matched_pins} of {len(outputs)} macro output bits, "
          f"{matched_inputs} input bits over {window / 1000.0} ns")


if __name__ == "__main__":
    main()
