#!/usr/bin/env python3
# Small IR case of both levels for landing_ir.py

import argparse
import os

UNITS = 1000
SUPPLY = 0.7
BANK_SIZE = (130.344, 80.184)
OHMS = {"M5": 0.463, "M6": 0.380, "M7": 0.401, "V5": 11.8, "V6": 8.2}
ROW_WIDTH = 0.16
STRAP_WIDTH = 0.12
PITCHES = {"M5": 0.048, "M6": 0.064, "M7": 0.064}
V5_CUTS = 4
V6_CUTS = 14
M7_PITCH = 3.6
TOP_DROP = 0.003
BANK_DROP = 0.0021
TOP_CURRENT = 0.5e-3

# Placements as in the top: two rows of two banks on each side
PLACEMENTS = [("u_bank0", "R0", 0.0, 0.0), ("u_bank1", "MX", 0.0, 89.904),
              ("u_bank2", "R0", 140.296, 0.0), ("u_bank3", "MX", 140.296, 89.904),
              ("u_bank4", "MY", 579.86, 0.0), ("u_bank5", "R180", 579.86, 89.904),
              ("u_bank6", "MY", 720.156, 0.0), ("u_bank7", "R180", 720.156, 89.904)]

# Straps and landing rows of the bank, symmetric about both of its axes
# Each pair of straps lies one M7 pitch apart, so that the two landing
# points of a pair share the V6 via between them.
STRAPS = {"VDD": (10.0, 13.6, 116.744, 120.344), "VSS": (40.0, 43.6, 86.744, 90.344)}
ROWS = {"VDD": (19.8, 60.384), "VSS": (20.2, 59.984)}
STRAP_SPAN = (2.0, 78.184)


def placed(orient, left, bottom, x, y):
    width, height = BANK_SIZE
    local = {"R0": (x, y), "MX": (x, height - y), "MY": (width - x, y), "R180": (width - x, height - y)}[orient]
    return left + local[0], bottom + local[1]


def dbu(*values):
    return " ".join(str(round(value * UNITS)) for value in values)


def pair_currents():
    """The top run's currents in a pair: V6 vias west, middle and east of it, its arms, and the drop at a landing point.

    Both landing points draw TOP_CURRENT and every M7 node is at TOP_DROP,
    so the pair is symmetric about its middle V6 via."""
    via = OHMS["V6"] / V6_CUTS
    arm = OHMS["M6"] / ROW_WIDTH * M7_PITCH / 2
    outer = TOP_CURRENT * (2 * via + arm) / (3 * via + 2 * arm)
    inner = TOP_CURRENT - outer
    return outer, inner, TOP_DROP + (via + arm) * outer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--concentrated", action="store_true",
                        help="draw 3 mA of the bank's VDD current at one landing point, as a register file would")
    parser.add_argument("--skewed", action="store_true",
                        help="triple the top run's VDD current west of each landing point, so that the landing "
                             "points beside a V6 via give it different drops")
    args = parser.parse_args()
    top_ir = os.path.join(args.folder, "top_ir")
    bank_ir = os.path.join(args.folder, "bank_ir")
    os.makedirs(top_ir, exist_ok=True)
    os.makedirs(bank_ir, exist_ok=True)
    note = "Written by tests/cases/checks/landing_ir/write_case.py"
    ohms = " ".join(f'"{layer}" "{value}"' for layer, value in OHMS.items())

    # Landing points and the bank's current at each
    points = {net: [(x, y) for x in STRAPS[net] for y in ROWS[net]] for net in STRAPS}
    drawn = {net: [0.5e-3] * len(points[net]) for net in points}
    if args.concentrated:
        drawn["VDD"] = [3.0e-3] + [1.0e-3 / 7] * 7

    with open(os.path.join(args.folder, "sources.toml"), "w") as handle:
        handle.write(f"# {note}\n[power.sources]\n")
        for net in points:
            entries = ",\n  ".join(f'["M5", {x:.3f}, {y:.3f}]' for x, y in points[net])
            handle.write(f"{net} = [\n  {entries}\n]\n")

    # The bank's runs
    for net in points:
        with open(os.path.join(bank_ir, f"{net}.tcl"), "w") as handle:
            handle.write(f'# {note}\nset ::so::volts "{SUPPLY}"\nset ::so::ohms [list {ohms}]\n')
        with open(os.path.join(bank_ir, f"{net}.log"), "w") as handle:
            handle.write(f"Net              : {net}\nTotal power      : {sum(drawn[net]) * SUPPLY:.4e} W\n")
        with open(os.path.join(bank_ir, f"{net}.current.csv"), "w") as handle:
            handle.write("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
                         "Node1 Y location,Current\n")
            for (x, y), amperes in zip(points[net], drawn[net]):
                handle.write(f"M5,{x:.4f},{y - 0.54:.4f},M5,{x:.4f},{y:.4f},{amperes * 0.6:.4e}\n")
                handle.write(f"M5,{x:.4f},{y:.4f},M5,{x:.4f},{y + 0.54:.4f},{amperes * 0.4:.4e}\n")
        worst = SUPPLY - BANK_DROP if net == "VDD" else BANK_DROP
        with open(os.path.join(bank_ir, f"{net}.voltage.csv"), "w") as handle:
            handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            handle.write(f"u_regfile,{net},M1,12.0000,20.0000,{worst:.6f}\n")
            handle.write(f"u_logic,{net},M1,60.0000,40.0000,{SUPPLY if net == 'VDD' else 0.0:.6f}\n")

    # The top's layout over the banks
    lines = [f"LANDING UNITS {UNITS}"] + [f"LANDING LAYER {layer} {dbu(pitch)}" for layer, pitch in PITCHES.items()]
    for name, orient, left, bottom in PLACEMENTS:
        lines.append(f"LANDING BANK {name} {orient} {dbu(left, bottom, left + BANK_SIZE[0], bottom + BANK_SIZE[1])} "
                     f"{dbu(*BANK_SIZE)}")
    for net, straps in STRAPS.items():
        for x in straps:
            lines.append(f"LANDING PIN {net} M5 {dbu(x - STRAP_WIDTH / 2, STRAP_SPAN[0], x + STRAP_WIDTH / 2, STRAP_SPAN[1])}")

    # The top's runs: each pair of landing points is fed from three M7 straps
    outer, inner, landing_drop = pair_currents()
    for net in points:
        current_lines = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
                         "Node1 Y location,Current"]
        voltage_lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        skew = 3 if args.skewed and net == "VDD" else 1

        # Every landing row lies as far from the middle of the straps
        strap_ohms = OHMS["M5"] * abs(ROWS[net][0] - sum(STRAP_SPAN) / 2) / STRAP_WIDTH
        terminal_drop = landing_drop + TOP_CURRENT * (OHMS["V5"] / V5_CUTS + strap_ohms)
        for name, orient, left, bottom in PLACEMENTS:
            sink_y = placed(orient, left, bottom, 0.0, sum(STRAP_SPAN) / 2)[1]
            for y_local in ROWS[net]:
                y = placed(orient, left, bottom, 0.0, y_local)[1]
                lines.append(f"LANDING WIRE {net} M6 {dbu(left, y - ROW_WIDTH / 2, left + BANK_SIZE[0], y + ROW_WIDTH / 2)}")
                xs = sorted(placed(orient, left, bottom, x_local, y_local)[0] for x_local in STRAPS[net])
                for west, east in (xs[0:2], xs[2:4]):
                    middle = (west + east) / 2
                    crossings = {west - M7_PITCH / 2: outer * skew, middle: inner * (1 + skew), east + M7_PITCH / 2: outer}
                    for crossing, amperes in crossings.items():
                        lines.append(f"LANDING VIA {net} V6 {V6_CUTS} "
                                     f"{dbu(crossing - 0.272, y - 0.08, crossing + 0.272, y + 0.08)}")
                        current_lines.append(f"M6,{crossing:.4f},{y:.4f},M7,{crossing:.4f},{y:.4f},{amperes:.4e}")
                    current_lines += [f"M6,{west - M7_PITCH / 2:.4f},{y:.4f},M6,{west:.4f},{y:.4f},{outer * skew:.4e}",
                                      f"M6,{west:.4f},{y:.4f},M6,{middle:.4f},{y:.4f},{inner:.4e}",
                                      f"M6,{middle:.4f},{y:.4f},M6,{east:.4f},{y:.4f},{inner * skew:.4e}",
                                      f"M6,{east:.4f},{y:.4f},M6,{east + M7_PITCH / 2:.4f},{y:.4f},{outer:.4e}"]
                    for x, extra in ((west, (skew - 1) * outer), (east, (skew - 1) * inner)):
                        amperes = TOP_CURRENT + extra
                        lines.append(f"LANDING VIA {net} V5 {V5_CUTS} {dbu(x - 0.06, y - 0.08, x + 0.06, y + 0.08)}")
                        current_lines += [f"M5,{x:.4f},{y:.4f},M6,{x:.4f},{y:.4f},{amperes:.4e}",
                                          f"M5,{x:.4f},{min(y, sink_y):.4f},M5,{x:.4f},{max(y, sink_y):.4f},{amperes:.4e}"]
            centre = placed(orient, left, bottom, BANK_SIZE[0] / 2, sum(STRAP_SPAN) / 2)
            volts = SUPPLY - terminal_drop if net == "VDD" else terminal_drop
            voltage_lines.append(f"{name},{net},M1,{centre[0]:.4f},{centre[1]:.4f},{volts:.6f}")
        with open(os.path.join(top_ir, f"{net}.current.csv"), "w") as handle:
            handle.write("\n".join(current_lines) + "\n")
        with open(os.path.join(top_ir, f"{net}.voltage.csv"), "w") as handle:
            handle.write("\n".join(voltage_lines) + "\n")
        with open(os.path.join(top_ir, f"{net}.tcl"), "w") as handle:
            handle.write(f'# {note}\nset ::so::volts "{SUPPLY}"\nset ::so::ohms [list {ohms}]\n')
    lines.append("LANDING END")
    with open(os.path.join(args.folder, "layout.txt"), "w") as handle:
        handle.write(f"# {note}\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
