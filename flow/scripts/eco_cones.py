#!/usr/bin/env python3
"""Registers changed between two synthesized netlists, and their fan-in cones."""

import argparse
import json
import os
import re
import subprocess
import sys

FLOP = re.compile(r"^DFFHQN(x\d)_ASAP7_75t_([RL])$")
# Clock gates are cut like macros: their enable is compared as an input
CLOCK_GATE = re.compile(r"^ICGx")
AUTO_NAME = re.compile(r"^_\d+_$")
# Yosys appends the kind of the mapped flop to the register's name
FLOP_KIND = re.compile(r"\$_[A-Z0-9_]+_$")


def kit_libraries(flow_home):
    lib_dir = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("R", "L"):
        for group in ("AO", "OA", "SIMPLE"):
            files.append(f"{lib_dir}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_211120.lib.gz")
        files.append(f"{lib_dir}/asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz")
        files.append(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
    return files


def yosys(script, log):
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-s", script], stdout=out, stderr=subprocess.STDOUT, env=env)
    if status.returncode:
        sys.exit(f"eco_cones: yosys failed, see {log}")


class Netlist:
    """A flat mapped netlist: flops, macros, gates and ports by bit."""

    def __init__(self, path, macros, top="ctt_top"):
        module = json.load(open(path))["modules"][top]
        self.flops = {}
        self.macros = {}
        self.gates = {}
        self.driver = {}
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                key = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.inputs[key] = bit
                    self.driver[bit] = ("port", key)
                else:
                    self.outputs[key] = bit
        for name, cell in module["cells"].items():
            kind = cell["type"]
            directions = cell.get("port_directions")
            if directions is None:
                sys.exit(f"eco_cones: no pin directions for {kind} ({name})")
            if FLOP.match(kind):
                self.flops[name] = cell
                self.driver[cell["connections"]["QN"][0]] = ("register", name)
            elif kind in macros or CLOCK_GATE.match(kind):
                self.macros[name] = cell
                for pin, bits in cell["connections"].items():
                    if directions[pin] == "output":
                        for index, bit in enumerate(bits):
                            key = pin if len(bits) == 1 else f"{pin}[{index}]"
                            self.driver[bit] = ("macro", name, key)
            else:
                self.gates[name] = cell
                for pin, bits in cell["connections"].items():
                    if directions[pin] == "output":
                        self.driver[bits[0]] = ("gate", name, pin)

    def endpoints(self):
        """Every point that the proof compares: key to bit."""
        points = {}
        for name, cell in self.flops.items():
            points[("D", name)] = cell["connections"]["D"][0]
            points[("CLK", name)] = cell["connections"]["CLK"][0]
        for name, cell in self.macros.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    for index, bit in enumerate(bits):
                        key = pin if len(bits) == 1 else f"{pin}[{index}]"
                        points[("MACRO", f"{name}/{key}")] = bit
        for key, bit in self.outputs.items():
            points[("OUT", key)] = bit
        return points


def escaped(text):
    return "\\" + text + " "


def source_name(source, rename):
    if source[0] == "port":
        return escaped(source[1])
    if source[0] == "register":
        return escaped("Q:" + rename.get(source[1], source[1]))
    return escaped(f"M:{source[1]}/{source[2]}")


def endpoint_name(key, rename):
    kind, name = key
    if kind in ("D", "CLK"):
        name = rename.get(name, name)
    return escaped(f"{kind}:{name}")


def cut_ports(netlist, rename):
    inputs = [escaped(key) for key in netlist.inputs]
    inputs += [source_name(source, rename) for source in netlist.driver.values() if source[0] in ("register", "macro")]
    outputs = [endpoint_name(key, rename) for key in netlist.endpoints()]
    return inputs, outputs


def write_cut(netlist, module_name, prefix, rename, path, all_inputs, common_outputs):
    """The netlist with flops and macros cut: their outputs are inputs of the
    module and their inputs are outputs, so that the proof compares next-state
    functions one register at a time."""
    sources = [(bit, source) for bit, source in netlist.driver.items() if source[0] in ("register", "macro")]
    endpoints = {key: bit for key, bit in netlist.endpoints().items() if endpoint_name(key, rename) in common_outputs}
    inputs = sorted(all_inputs)
    outputs = sorted(common_outputs)

    def wire(bit):
        if isinstance(bit, str):
            return {"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx")
        return f"{prefix}{bit}"

    bits = set()
    for cell in netlist.gates.values():
        for connection in cell["connections"].values():
            bits.update(b for b in connection if not isinstance(b, str))
    bits.update(b for b in endpoints.values() if not isinstance(b, str))
    bits.update(netlist.driver)
    with open(path, "w") as out:
        out.write(f"module {module_name} (\n  " + ",\n  ".join(inputs + outputs) + "\n);\n")
        for name in inputs:
            out.write(f"  input {name};\n")
        for name in outputs:
            out.write(f"  output {name};\n")
        for bit in sorted(bits):
            out.write(f"  wire {prefix}{bit};\n")
        for key, bit in netlist.inputs.items():
            out.write(f"  assign {prefix}{bit} = {escaped(key)};\n")
        for bit, source in sources:
            out.write(f"  assign {prefix}{bit} = {source_name(source, rename)};\n")
        for key, bit in endpoints.items():
            out.write(f"  assign {endpoint_name(key, rename)} = {wire(bit)};\n")
        for name, cell in netlist.gates.items():
            pins = ", ".join(f".{pin}({wire(bits[0])})" for pin, bits in cell["connections"].items())
            out.write(f"  {cell['type']} {prefix}{name} ({pins});\n")
        out.write("endmodule\n")


def register_map(old, new):
    """New register name to old: by name, by name without Yosys's flop kind,
    and the auto-named ones by their order in the netlists (the proof then
    confirms each pair)."""
    mapping = {}
    old_by_base = {}
    for name in old.flops:
        old_by_base.setdefault(FLOP_KIND.sub("", name), []).append(name)
    for name in new.flops:
        if AUTO_NAME.match(name):
            continue
        if name in old.flops:
            mapping[name] = name
            continue
        candidates = old_by_base.get(FLOP_KIND.sub("", name), [])
        if len(candidates) == 1:
            mapping[name] = candidates[0]
    new_auto = sorted((n for n in new.flops if AUTO_NAME.match(n)), key=lambda n: int(n.strip("_")))
    old_auto = sorted((n for n in old.flops if AUTO_NAME.match(n)), key=lambda n: int(n.strip("_")))
    if len(new_auto) != len(old_auto):
        sys.exit(f"eco_cones: {len(new_auto)} auto-named registers in the new netlist, {len(old_auto)} in the old")
    for new_name, old_name in zip(new_auto, old_auto):
        mapping[new_name] = old_name
    return mapping, new_auto


def prove(old, new, mapping, libraries, work):
    """Per-point equivalence of the cut netlists; returns the unproven points."""
    # The old netlist's registers take the new names, so that the points pair up
    to_new = {old_name: new_name for new_name, old_name in mapping.items()}
    old_inputs, old_outputs = cut_ports(old, to_new)
    new_inputs, new_outputs = cut_ports(new, {})
    inputs = set(old_inputs) | set(new_inputs)
    outputs = set(old_outputs) & set(new_outputs)
    write_cut(old, "cut_old", "o", to_new, f"{work}/cut_old.v", inputs, outputs)
    write_cut(new, "cut_new", "n", {}, f"{work}/cut_new.v", inputs, outputs)
    script = f"{work}/prove.ys"
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty -ignore_miss_func {library}\n")
        out.write(f"read_verilog {work}/cut_old.v\n")
        out.write(f"read_verilog {work}/cut_new.v\n")
        out.write("hierarchy -check\n")
        out.write("flatten cut_old cut_new\n")
        out.write("rename -hide cut_old/w:* cut_new/w:* cut_old/c:* cut_new/c:*\n")
        out.write("opt_clean cut_old cut_new\n")
        out.write("equiv_make cut_old cut_new equiv\n")
        out.write("hierarchy -top equiv\n")
        out.write("equiv_simple\n")
        out.write(f"tee -o {work}/equiv_status.txt equiv_status\n")
    yosys(script, f"{work}/prove.log")
    status = open(f"{work}/equiv_status.txt").read()
    found = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not found:
        sys.exit(f"eco_cones: no equivalence summary in {work}/equiv_status.txt")
    unproven = set()
    for line in status.splitlines():
        match = re.match(r"\s+Unproven \$equiv (.*)", line)
        if match:
            names = re.findall(r"\\((?:D|CLK|MACRO|OUT):\S+)", match.group(1))
            if not names:
                sys.exit(f"eco_cones: unproven point not understood: {line}")
            kind, name = re.sub(r"_gold$", "", names[0]).split(":", 1)
            unproven.add((kind, name))
    if len(unproven) != int(found.group(2)):
        sys.exit(f"eco_cones: {found.group(2)} unproven points, {len(unproven)} read")
    return unproven, int(found.group(1))


def cone(netlist, bit, cells, leaves):
    """Gates from a bit back to registers, macros, ports and constants."""
    stack = [bit]
    while stack:
        bit = stack.pop()
        if isinstance(bit, str):
            leaves.add(("constant", bit))
            continue
        source = netlist.driver.get(bit)
        if source is None:
            sys.exit(f"eco_cones: bit {bit} has no driver")
        if source[0] != "gate":
            leaves.add(source)
            continue
        name = source[1]
        if name in cells:
            continue
        cells.add(name)
        cell = netlist.gates[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                stack.append(bits[0])

PATCH_PORT = re.compile(r"^(.*)/(QN|D|D_new)$")


def map_patch(path, libraries, work):
    """The patch module mapped to the kit's cells as the flow's synthesis maps."""
    script = f"{work}/patch.ys"
    liberty = " ".join(f"-liberty {library}" for library in libraries if "_SEQ_" not in library)
    dont_use = " ".join(f"-dont_use {cell}" for cell in ("*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFF*", "DHL*", "DLL*"))
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty -lib {library}\n")
        out.write(f"read_verilog {os.path.abspath(path)}\n")
        out.write("synth -flatten -top ctt_regs_patch -run begin:fine\n")
        out.write("synth -flatten -top ctt_regs_patch -run fine:check\n")
        out.write(f"abc -D 1176 {liberty} {dont_use}\n")
        out.write("opt_clean -purge\n")
        out.write("stat\n")
        out.write(f"write_json {work}/patch.json\n")
        out.write(f"write_verilog -noattr {work}/patch_mapped.v\n")
    yosys(script, f"{work}/patch.log")
    netlist = Netlist(f"{work}/patch.json", set(), top="ctt_regs_patch")
    for key in list(netlist.inputs) + list(netlist.outputs):
        if not PATCH_PORT.match(key):
            sys.exit(f"eco_cones: patch port {key} names no register pin")
    for key, bit in netlist.outputs.items():
        if netlist.driver.get(bit, ("",))[0] != "gate":
            sys.exit(f"eco_cones: patch output {key} is not driven by a gate")
    return netlist


def prove_patch(path, patch, changed, mapping, libraries, work):
    """Release 1.0's netlist with the patch on its changed registers against
    the new netlist, at the next state of each changed register."""
    outputs = sorted({PATCH_PORT.match(key).group(1) for key in patch.outputs})
    if outputs != sorted(changed):
        sys.exit("eco_cones: the patch drives " + " ".join(sorted(set(outputs) - set(changed))) +
                 " but not " + " ".join(sorted(set(changed) - set(outputs))))

    def header(module):
        text = open(f"{work}/{module}.v").read()
        ports = re.search(r"^module " + module + r" \((.*?)\);", text, re.S | re.M).group(1)
        return [port.strip() for port in ports.split(",")]

    def is_output(port):
        return port[1:].split(":", 1)[0] in ("D", "CLK", "MACRO", "OUT")

    inputs = [port for port in header("cut_new") if not is_output(port)]
    points = [escaped(f"D:{name}") for name in outputs]
    # Both sides as modules of the same ports: the changed registers' next state
    with open(f"{work}/patched.v", "w") as out:
        for side, core in (("patched", "cut_old"), ("reference", "cut_new")):
            out.write(f"module {side} (\n  " + ",\n  ".join(f"{port} " for port in inputs + points) + "\n);\n")
            for port in inputs:
                out.write(f"  input {port} ;\n")
            for point in points:
                out.write(f"  output {point};\n")
            connections = []
            for port in header(core):
                if not is_output(port):
                    connections.append(f".{port} ({port} )")
                elif side == "patched" and port.startswith("\\D:"):
                    out.write(f"  wire \\old_{port[1:]} ;\n")
                    connections.append(f".{port} (\\old_{port[1:]} )")
                elif side == "reference" and f"{port} " in points:
                    connections.append(f".{port} ({port} )")
            out.write(f"  {core} core (" + ", ".join(connections) + ");\n")
            if side == "patched":
                connections = []
                for key in patch.inputs:
                    register, pin = PATCH_PORT.match(key).groups()
                    target = f"\\Q:{register} " if pin == "QN" else f"\\old_D:{register} "
                    connections.append(f".{escaped(key)}({target})")
                for key in patch.outputs:
                    connections.append(f".{escaped(key)}({escaped('D:' + PATCH_PORT.match(key).group(1))})")
                out.write("  ctt_regs_patch patch (" + ", ".join(connections) + ");\n")
            out.write("endmodule\n")
    script = f"{work}/prove_patch.ys"
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty -ignore_miss_func {library}\n")
        out.write(f"read_verilog {work}/cut_old.v {work}/cut_new.v {work}/patch_mapped.v {work}/patched.v\n")
        out.write("hierarchy -check\n")
        out.write("flatten patched reference\n")
        out.write("rename -hide patched/w:* patched/c:* reference/w:* reference/c:*\n")
        out.write("opt_clean patched reference\n")
        out.write("equiv_make patched reference equiv\n")
        out.write("hierarchy -top equiv\n")
        out.write("equiv_simple\n")
        out.write(f"tee -o {work}/patch_status.txt equiv_status\n")
    yosys(script, f"{work}/prove_patch.log")
    status = open(f"{work}/patch_status.txt").read()
    found = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not found:
        sys.exit(f"eco_cones: no equivalence summary in {work}/patch_status.txt")
    if int(found.group(2)) or int(found.group(1)) < len(outputs):
        sys.exit(f"eco_cones: the patch leaves {found.group(2)} of {len(outputs)} next states unproven, see {work}/patch_status.txt")
    print(f"eco_cones: patch proven, {found.group(1)} points equal to the new netlist")


def patch_lines(patch, mapping, prefix):
    """Cells, pins and data lines of the patch in the cone file's form."""
    def spec(bit):
        if isinstance(bit, str):
            sys.exit(f"eco_cones: the patch has a constant {bit}; the stage has no tie cells for it")
        source = patch.driver[bit]
        if source[0] == "gate":
            return f"net {prefix}_net_{bit}"
        register, pin = PATCH_PORT.match(source[1]).groups()
        register = mapping.get(register, register)
        return f"register {register}" if pin == "QN" else f"data_in {register}"
    # ABC's cell names are long and carry punctuation: the patch's cells are numbered
    cell_names = {name: f"{prefix}_{index}" for index, name in enumerate(sorted(patch.gates), 1)}
    lines = []
    for name in sorted(patch.gates):
        lines.append(f"cell {cell_names[name]} {patch.gates[name]['type']}")
    for name in sorted(patch.gates):
        for pin, bits in patch.gates[name]["connections"].items():
            lines.append(f"pin {cell_names[name]} {pin} {spec(bits[0])}")
    for key, bit in patch.outputs.items():
        register = PATCH_PORT.match(key).group(1)
        lines.append(f"data {mapping.get(register, register)} {spec(bit)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_1_1")
    parser.add_argument("--top", default="ctt_top")
    parser.add_argument("--patch", help="patch module for the changed registers, in place of their new cones")
    args = parser.parse_args()
    work = os.path.abspath(args.out)
    os.makedirs(work, exist_ok=True)
    libraries = kit_libraries(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

    # Both netlists as JSON, with pin directions from the libraries
    macros = set()
    for library in args.macro_lib:
        macros.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", open(library).read(), re.M))
    netlists = {}
    for tag, path in (("old", args.old), ("new", args.new)):
        script = f"{work}/{tag}_json.ys"
        with open(script, "w") as out:
            for library in libraries + args.macro_lib:
                out.write(f"read_liberty -lib {library}\n")
            out.write(f"read_verilog {os.path.abspath(path)}\n")
            out.write(f"write_json {work}/{tag}.json\n")
        yosys(script, f"{work}/{tag}_json.log")
        netlists[tag] = Netlist(f"{work}/{tag}.json", macros, top=args.top)
    old, new = netlists["old"], netlists["new"]

    mapping, auto = register_map(old, new)
    unproven, proven = prove(old, new, mapping, libraries, work)
    print(f"eco_cones: {proven} points proven equal, {len(unproven)} differ")

    # Points that the change may not touch
    for kind, name in sorted(unproven):
        if kind in ("CLK", "MACRO", "OUT"):
            sys.exit(f"eco_cones: {kind} {name} differs; the stage patches register inputs only")
        if name in auto:
            sys.exit(f"eco_cones: the auto-named register {name} differs, so the mapping by order is wrong")
    removed = sorted(set(old.flops) - set(mapping.values()))
    if removed:
        sys.exit(f"eco_cones: registers of the old netlist gone from the new one: {' '.join(removed)}")

    # Changed registers, with the reason
    changed = []
    for name in sorted(new.flops):
        if name not in mapping:
            changed.append((name, "new", "new register"))
        elif ("D", name) in unproven:
            changed.append((name, "changed", "next state differs from release 1.0"))

    # Fan-in cones in the new netlist; with a patch, of the new registers only
    cells = set()
    leaves = set()
    for name, kind, _ in changed:
        if args.patch and kind == "changed":
            continue
        cone(new, new.flops[name]["connections"]["D"][0], cells, leaves)
    patch = None
    if args.patch:
        patch = map_patch(args.patch, libraries, work)
        prove_patch(args.patch, patch, [name for name, kind, _ in changed if kind == "changed"],
                    mapping, libraries, work)
    for leaf in leaves:
        if leaf[0] == "constant":
            sys.exit("eco_cones: a cone reaches a constant; the stage has no tie cells for it")

    def net_spec(bit):
        source = new.driver[bit]
        if source[0] == "gate":
            return f"net {args.prefix}_net_{bit}"
        if source[0] == "register":
            return f"register {mapping.get(source[1], source[1])}"
        if source[0] == "macro":
            return f"macro {source[1]} {source[2]}"
        return f"port {source[1]}"

    lines = []
    for name, kind, reason in changed:
        cell = new.flops[name]
        master = "SDFH{}_ASAP7_75t_{}".format(*FLOP.match(cell["type"]).groups())
        clock = new.driver.get(cell["connections"]["CLK"][0])
        lines.append(f"register {name} {kind} {master} {clock[1]} {reason}")
    for name in sorted(cells):
        lines.append(f"cell {args.prefix}_{name.strip('_')} {new.gates[name]['type']}")
    for name in sorted(cells):
        cell = new.gates[name]
        for pin, bits in cell["connections"].items():
            lines.append(f"pin {args.prefix}_{name.strip('_')} {pin} {net_spec(bits[0])}")
    if patch:
        lines += patch_lines(patch, mapping, f"{args.prefix}_patch")
    for name, kind, _ in changed:
        if patch and kind == "changed":
            continue
        lines.append(f"data {mapping.get(name, name)} {net_spec(new.flops[name]['connections']['D'][0])}")
    with open(f"{work}/cones.txt", "w") as out:
        out.write("\n".join(lines) + "\n")

    # Summary
    print(f"eco_cones: {len(changed)} registers changed")
    for name, kind, reason in changed:
        print(f"  {name}: {reason}")
    types = {}
    for name in cells:
        types[new.gates[name]["type"]] = types.get(new.gates[name]["type"], 0) + 1
    print(f"eco_cones: {len(cells)} cone cells, {len(leaves)} leaves")
    if patch:
        print(f"eco_cones: {len(patch.gates)} patch cells for {len(patch.outputs)} changed registers")
        for name in patch.gates:
            types[patch.gates[name]["type"]] = types.get(patch.gates[name]["type"], 0) + 1
    for kind in sorted(types):
        print(f"  {kind} {types[kind]}")
    with open(f"{work}/registers.txt", "w") as out:
        for name, kind, reason in changed:
            out.write(f"{name} {reason}\n")
        for new_name in auto:
            out.write(f"# {new_name} is {mapping[new_name]} of release 1.0, by order and proof\n")


if __name__ == "__main__":
    main()
