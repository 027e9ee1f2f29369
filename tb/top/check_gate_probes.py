#!/usr/bin/env python3
"""Check the gate-level testbench's probes against the synthesized netlist.

Every escaped netlist name that the probe file reads must be a net of the
top module whose bits are all driven by a cell output or a top-level input,
or a cell with the named port. Exits with 0 when every probe holds, 1 when
one does not and 2 when a file cannot be read or names no probe.
"""

import argparse
import json
import re
import sys

REFERENCE = re.compile(r"dut\.\\(\S+)\s+(?:\.(\w+))?")


def load_top(path, top):
    with open(path) as handle:
        design = json.load(handle)
    return design["modules"][top]


def driven_bits(module):
    bits = set()
    for cell in module["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                bits.update(bit for bit in cell["connections"][port] if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] in ("input", "inout"):
            bits.update(bit for bit in port["bits"] if isinstance(bit, int))
    return bits


def check(module, name, port, driven):
    if port:
        cell = module["cells"].get(name)
        if cell is None:
            return f"no cell {name}"
        if port not in cell["connections"]:
            return f"cell {name} has no port {port}"
        bits = cell["connections"][port]
    else:
        net = module["netnames"].get(name)
        if net is None:
            return f"no net {name}"
        bits = net["bits"]
    constant = [index for index, bit in enumerate(bits) if not isinstance(bit, int)]
    if constant:
        return f"{name} bits {constant} are constant"
    floating = [index for index, bit in enumerate(bits) if bit not in driven]
    if floating:
        return f"{name} bits {floating} are driven by nothing"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized netlist, Yosys JSON")
    parser.add_argument("probes", help="probe file of the gate-level testbench")
    parser.add_argument("--top", default="fh_top")
    args = parser.parse_args()

    try:
        with open(args.probes) as handle:
            text = handle.read()
        module = load_top(args.netlist, args.top)
    except (OSError, ValueError, KeyError) as problem:
        print(f"check_gate_probes: cannot read the inputs: {problem}")
        return 2

    text = re.sub(r"//[^\n]*", "", text)
    references = sorted(set(REFERENCE.findall(text)))
    if not references:
        print(f"check_gate_probes: {args.probes} names no netlist probe")
        return 2

    driven = driven_bits(module)
    faults = 0
    for name, port in references:
        problem = check(module, name, port, driven)
        label = f"{name}.{port}" if port else name
        if problem:
            print(f"check_gate_probes: FAIL {label}: {problem}")
            faults += 1
    print(f"check_gate_probes: {len(references) - faults} of {len(references)} probes driven in the netlist")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
