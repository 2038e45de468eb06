#!/usr/bin/env python3
"""A patch that takes over nets of a routed netlist: the patch's outputs drive
nets that old gates drove, found in the old netlist by their place, and the
old netlist so patched is proven equal to the new netlist at every register,
macro and port."""

import argparse
import copy
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
from eco_cones import Netlist, kit_libraries, prove, register_map, yosys  # noqa: E402

PATCH_INPUT = re.compile(r"^(.*)/QN$")
PATCH_OUTPUT = re.compile(r"^(\w+)\[(\d+)\]$")


def fan_in(netlist, bit):
    """Gates and leaf registers of the cone of a bit."""
    gates = set()
    registers = set()
    stack = [bit]
    while stack:
        bit = stack.pop()
        source = netlist.driver.get(bit)
        if source is None or isinstance(bit, str):
            continue
        if source[0] == "register":
            registers.add(source[1])
            continue
        if source[0] != "gate" or source[1] in gates:
            continue
        gates.add(source[1])
        cell = netlist.gates[source[1]]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                stack.append(bits[0])
    return gates, registers


def reached(netlist, bit):
    """Bits that a bit reaches through gates, itself included."""
    readers = {}
    for name, cell in netlist.gates.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input" and not isinstance(bits[0], str):
                readers.setdefault(bits[0], []).append(name)
    seen = {bit}
    stack = [bit]
    while stack:
        for name in readers.get(stack.pop(), []):
            _, out = output_bit(netlist.gates[name])
            if out not in seen:
                seen.add(out)
                stack.append(out)
    return seen


def output_bit(cell):
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] == "output":
            return pin, bits[0]
    sys.exit("eco_redrive: a gate without an output")


def find_net(old, first, second, through):
    """The one gate output that both registers' data inputs read, that no other
    common gate reads, and whose cone holds a register named by 'through'."""
    cones = []
    for name in (first, second):
        if name not in old.flops:
            sys.exit(f"eco_redrive: no register {name} in the old netlist")
        cones.append(fan_in(old, old.flops[name]["connections"]["D"][0])[0])
    common = cones[0] & cones[1]
    readers = {}
    for name in common:
        cell = old.gates[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                readers.setdefault(bits[0], set()).add(name)
    found = []
    for name in common:
        pin, bit = output_bit(old.gates[name])
        if readers.get(bit, set()) & common:
            continue
        registers = fan_in(old, bit)[1]
        if any(register.startswith(through) for register in registers):
            found.append((name, pin, bit))
    if len(found) != 1:
        sys.exit(f"eco_redrive: {len(found)} candidate nets for {first} and {second}: {found}")
    return found[0]


def map_patch(path, top, libraries, work, inverted, delay):
    """The patch mapped to the kit's cells as the flow's synthesis maps, with
    the outputs whose net the old netlist carries inverted turned over."""
    text = open(path).read()
    ports = re.search(r"^module " + top + r" \((.*?)\);", text, re.S | re.M).group(1)
    inputs = re.findall(r"input\s+(\\\S+ )", ports)
    width = int(re.search(r"output \[(\d+):0\] (\w+)", ports).group(1)) + 1
    output = re.search(r"output \[\d+:0\] (\w+)", ports).group(1)
    mask = sum(1 << bit for bit in inverted)
    with open(f"{work}/patch_wrapped.v", "w") as out:
        out.write(f"module {top}_taken (\n" + ",\n".join(f"  input {name}" for name in inputs))
        out.write(f",\n  output [{width - 1}:0] {output}\n);\n")
        out.write(f"  wire [{width - 1}:0] value;\n")
        out.write(f"  {top} patch (" + ", ".join(f".{name}({name})" for name in inputs) + ", .{0}(value));\n".format(output))
        out.write(f"  assign {output} = value ^ {width}'d{mask};\nendmodule\n")
    top = f"{top}_taken"
    script = f"{work}/patch.ys"
    liberty = " ".join(f"-liberty {library}" for library in libraries if "_SEQ_" not in library)
    dont_use = " ".join(f"-dont_use {cell}" for cell in ("*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFF*", "DHL*", "DLL*"))
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty -lib {library}\n")
        out.write(f"read_verilog -sv {os.path.abspath(path)} {work}/patch_wrapped.v\n")
        out.write(f"synth -flatten -top {top} -run begin:fine\n")
        # Parallel-prefix carries: the patch's sums start at registers and
        # end at the update stage's registers, inside one core cycle
        out.write("techmap -map +/techmap.v -map +/choices/kogge-stone.v\n")
        out.write(f"synth -flatten -top {top} -run fine:check\n")
        out.write(f"abc -D {delay} {liberty} {dont_use}\n")
        out.write("opt_clean -purge\n")
        out.write("stat\n")
        out.write(f"write_json {work}/patch.json\n")
        out.write(f"write_verilog -noattr {work}/patch_mapped.v\n")
    yosys(script, f"{work}/patch.log")
    return Netlist(f"{work}/patch.json", set(), top=top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="old synthesized netlist")
    parser.add_argument("--new", required=True, help="new synthesized netlist")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--patch-top", required=True)
    parser.add_argument("--first", required=True, help="register reading the net, with {bit}")
    parser.add_argument("--second", required=True, help="second register reading the net, with {bit}")
    parser.add_argument("--through", required=True, help="register name prefix in the net's cone")
    parser.add_argument("--offset", type=int, required=True, help="register bit of patch output bit 0")
    parser.add_argument("--inverted", default="", help="patch output bits whose net carries the inverse")
    parser.add_argument("--same", action="append", default=[],
                        help="NEW=OLD: a register that synthesis named otherwise in the new netlist")
    parser.add_argument("--quick", action="store_true", help="prove only the points that read a taken net")
    parser.add_argument("--delay", type=int, default=1176, help="ABC's delay target for the patch, ps")
    parser.add_argument("--prefix", default="eco_1_3")
    parser.add_argument("--out", required=True)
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
    inverted = [int(bit) for bit in args.inverted.split(",") if bit]
    patch = map_patch(args.patch, args.patch_top, libraries, work, inverted, args.delay)

    # Nets that the patch takes over
    targets = {}
    for key in patch.outputs:
        match = PATCH_OUTPUT.match(key)
        if not match:
            sys.exit(f"eco_redrive: patch output {key} is not a bit of a bus")
        bit = int(match.group(2)) + args.offset
        targets[key] = find_net(old, args.first.format(bit=bit), args.second.format(bit=bit), args.through)
        print(f"eco_redrive: {key} takes over the output {targets[key][1]} of {targets[key][0]}")

    # The old netlist with the patch in place
    patched = copy.deepcopy(old)
    next_bit = 1 + max(b for cell in list(old.gates.values()) + list(old.flops.values()) + list(old.macros.values())
                       for bits in cell["connections"].values() for b in bits if not isinstance(b, str))
    for key, (name, pin, bit) in targets.items():
        patched.gates[name]["connections"][pin] = [next_bit]
        patched.driver[next_bit] = ("gate", name, pin)
        next_bit += 1
    renumber = {}
    for key, bit in patch.inputs.items():
        match = PATCH_INPUT.match(key)
        if not match or match.group(1) not in old.flops:
            sys.exit(f"eco_redrive: patch input {key} names no register of the old netlist")
        renumber[bit] = old.flops[match.group(1)]["connections"]["QN"][0]
    for key, bit in patch.outputs.items():
        if patch.driver.get(bit, ("",))[0] != "gate":
            sys.exit(f"eco_redrive: patch output {key} is not driven by a gate")
        renumber[bit] = targets[key][2]
    cell_names = {}
    for index, name in enumerate(sorted(patch.gates), 1):
        cell = copy.deepcopy(patch.gates[name])
        for pin, bits in cell["connections"].items():
            if isinstance(bits[0], str):
                sys.exit(f"eco_redrive: the patch has a constant on {name}/{pin}; the stage has no tie cells")
            if bits[0] not in renumber:
                renumber[bits[0]] = next_bit
                next_bit += 1
            cell["connections"][pin] = [renumber[bits[0]]]
        cell_names[name] = f"{args.prefix}_patch_{index}"
        patched.gates[cell_names[name]] = cell
        pin, bit = output_bit(cell)
        patched.driver[bit] = ("gate", cell_names[name], pin)

    # Proof at every point
    mapping, _ = register_map(patched, new)
    for pair in args.same:
        new_name, old_name = pair.split("=", 1)
        if new_name not in new.flops or old_name not in old.flops:
            sys.exit(f"eco_redrive: --same {pair} names no register pair")
        mapping[new_name] = old_name
    if args.quick:
        # Only the endpoints that a taken net reaches, to find the polarity
        readers = set()
        for _, _, bit in targets.values():
            readers |= reached(old, bit)
        keep = {eco_cones.endpoint_name(key, {}) for key, bit in patched.endpoints().items() if bit in readers}
        original = eco_cones.write_cut
        eco_cones.write_cut = lambda netlist, module, prefix, rename, path, inputs, outputs: original(
            netlist, module, prefix, rename, path, inputs, set(outputs) & keep)
        unproven, proven = prove(patched, new, mapping, libraries, work)
        eco_cones.write_cut = original
        bits = sorted({int(re.search(r"\[(\d+)\]", name).group(1)) - args.offset for _, name in unproven})
        print(f"eco_redrive: quick proof of {proven} points, {len(unproven)} differ, patch bits {bits}")
        if unproven:
            sys.exit(f"eco_redrive: {len(unproven)} points differ from the new netlist")
        return
    unproven, proven = prove(patched, new, mapping, libraries, work)
    if unproven:
        sys.exit(f"eco_redrive: {len(unproven)} points differ from the new netlist: {sorted(unproven)[:10]}")
    print(f"eco_redrive: the patched netlist equals the new one at all {proven} points")

    # Stage file: cells, the nets taken over, and the pins
    targets_by_bit = {bit: (name, pin) for name, pin, bit in targets.values()}
    inputs_by_bit = {old.flops[PATCH_INPUT.match(key).group(1)]["connections"]["QN"][0]: PATCH_INPUT.match(key).group(1)
                     for key in patch.inputs}
    lines = []
    for name, (old_name, old_pin, _) in sorted(targets.items()):
        lines.append(f"redrive {old_name} {old_pin}")
    for name in sorted(patch.gates):
        lines.append(f"cell {cell_names[name]} {patch.gates[name]['type']}")
    for name in sorted(patch.gates):
        for pin, bits in patched.gates[cell_names[name]]["connections"].items():
            bit = bits[0]
            if bit in targets_by_bit:
                spec = "taken {} {}".format(*targets_by_bit[bit])
            elif bit in inputs_by_bit:
                spec = f"register {inputs_by_bit[bit]}"
            else:
                spec = f"net {args.prefix}_patch_net_{bit}"
            lines.append(f"pin {cell_names[name]} {pin} {spec}")
    with open(f"{work}/redrive.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
    types = {}
    for cell in patch.gates.values():
        types[cell["type"]] = types.get(cell["type"], 0) + 1
    print(f"eco_redrive: {len(patch.gates)} patch cells take over {len(targets)} nets")
    for kind in sorted(types):
        print(f"  {kind} {types[kind]}")


if __name__ == "__main__":
    main()
