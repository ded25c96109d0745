#!/usr/bin/env python3
# Faulty netlist copies for the checks' bad inputs

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import gate_netlist  # noqa: E402


def written(name):
    """An instance name as the netlist spells it."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def statement(text, name):
    """Start and end of the statement of one instance."""
    match = re.search(r"\s" + re.escape(written(name)) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"netlist_fault: instance {name} not found in the text")
    end = text.index(");", match.end())
    return match.start(), end + 2


def set_pin(text, start, end, pin, value):
    body = text[start:end]
    new, count = re.subn(r"\." + pin + r"\s*\((?:[^()]|\([^()]*\))*\)", lambda match: f".{pin}({value})", body, count=1)
    if count != 1:
        raise SystemExit(f"netlist_fault: no pin {pin} in '{body[:80]}'")
    return text[:start] + new + text[end:]


def pin_text(text, start, end, pin):
    match = re.search(r"\." + pin + r"\s*\(((?:[^()]|\([^()]*\))*)\)", text[start:end])
    if not match:
        raise SystemExit(f"netlist_fault: no pin {pin}")
    value = match.group(1).strip()
    # an escaped name ends at white space
    return value + " " if value.startswith("\\") else value


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one fault planted.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", default="tapir_bank")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--tie-scan-enable", action="store_true",
                       help="tie one scan flop's SE low, which stops its chain while its wiring stays whole")
    group.add_argument("--hold-register", metavar="PORT",
                       help="feed the register behind PORT its own output, so reset never clears it")
    parser.add_argument("--cells", default="build/checks/cells")
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = gate_netlist.read([args.netlist])[args.module]
    library = gate_netlist.Library()
    for path in cell_models.build(args.cells):
        if path.endswith(".sv"):
            library.add_model(path)
        else:
            library.add_cells(path)

    if args.tie_scan_enable:
        flops = [name for cell, name, _ in module.instances if "SI" in library.pins.get(cell, {})]
        if not flops:
            raise SystemExit("netlist_fault: no scan flop")
        victim = sorted(flops)[len(flops) // 2]
        start, end = statement(text, victim)
        text = set_pin(text, start, end, "SE", "1'b0")
        print(f"netlist_fault: {victim}/SE tied low")
    else:
        net = gate_netlist.Connectivity(module, library)
        bit = net.find(args.hold_register)
        for _ in range(16):
            drivers = net.drivers.get(bit, [])
            if len(drivers) != 1 or drivers[0][0] == "port":
                raise SystemExit(f"netlist_fault: {args.hold_register} is not driven by one register")
            instance, cell, pin = drivers[0]
            if cell in library.buffers:
                bit = net.pin_bit(instance, library.buffers[cell][0])
                continue
            if "D" not in library.pins.get(cell, {}):
                raise SystemExit(f"netlist_fault: {args.hold_register} comes from {cell} {instance}, not a register")
            break
        start, end = statement(text, instance)
        output = pin_text(text, start, end, pin)
        text = set_pin(text, start, end, "D", output)
        print(f"netlist_fault: {instance} ({cell}) now holds its own {pin}, which drives {args.hold_register}")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"netlist_fault: wrote {args.output}")


if __name__ == "__main__":
    main()
