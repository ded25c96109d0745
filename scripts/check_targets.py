#!/usr/bin/env python3
# Targets that sign-off does not measure

import argparse
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_inputs  # noqa: E402
import gate_netlist  # noqa: E402

SLVT_SHARE_PCT = 35.0
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_UM = 10.0
LEVEL_OFFSET_PS = 30.0
LATENCY_CYCLES = 9
BANKS = 8
GRAZE_UM = 0.5

# A database's figures, printed by openroad for the parser below
DATABASE_SCRIPT = r"""
set db [odb::dbDatabase_create]
odb::read_db $db $::env(TARGETS_ODB)
set block [[$db getChip] getBlock]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc box {box} {
  global unit
  return [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}
puts "TARGETS DIE [box [$block getDieArea]]"
puts "TARGETS CORE [box [$block getCoreArea]]"
set cells 0.0
set taps 0.0
set fill 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    puts "TARGETS MACRO [$inst getName] [$master getName] [box [$inst getBBox]]"
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    set fill [expr {$fill + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
    if {[info exists ::env(TARGETS_CELL_BOXES)]} {
      puts "TARGETS CELL [$inst getName] [box [$inst getBBox]]"
    }
  }
}
puts [format "TARGETS AREA %.3f %.3f %.3f %.3f" $cells $taps $fill $macros]
foreach row [$block getRows] {
  puts "TARGETS ROW [box [$row getBBox]]"
}
puts "TARGETS END"
"""


class CheckFailure(Exception):
    pass


def log(message):
    print(f"check_targets: {message}", flush=True)


def read_database(path, folder, cell_boxes=False):
    """Die, core, areas, macros, rows (and with cell_boxes every cell) of one database."""
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "database.tcl")
    with open(script, "w") as handle:
        handle.write("# Written by scripts/check_targets.py\n" + DATABASE_SCRIPT)
    environment = dict(os.environ, TARGETS_ODB=path)
    if cell_boxes:
        environment["TARGETS_CELL_BOXES"] = "1"
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                capture_output=True, text=True, timeout=1800, env=environment)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"reading {path} took over 1800 s")
    if result.returncode != 0:
        raise CheckFailure(f"openroad failed on {path}: {(result.stderr or result.stdout).strip()[-300:]}")
    figures = {"macros": [], "rows": [], "cells": []}
    ended = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] != ["TARGETS"]:
            if re.search(r"\[ERROR|Error", line):
                raise CheckFailure(f"openroad on {path}: {line}")
            continue
        kind = fields[1]
        if kind in ("DIE", "CORE") and len(fields) == 6:
            figures[kind.lower()] = [float(value) for value in fields[2:]]
        elif kind == "AREA" and len(fields) == 6:
            figures["area"] = dict(zip(("cells", "taps", "fill", "macros"), [float(value) for value in fields[2:]]))
        elif kind == "MACRO" and len(fields) == 8:
            figures["macros"].append((fields[2], fields[3], [float(value) for value in fields[4:]]))
        elif kind == "ROW" and len(fields) == 6:
            figures["rows"].append([float(value) for value in fields[2:]])
        elif kind == "CELL" and len(fields) == 7:
            figures["cells"].append((fields[2], [float(value) for value in fields[3:]]))
        elif kind == "END" and len(fields) == 2:
            ended = True
        else:
            raise CheckFailure(f"unread line from openroad on {path}: {line}")
    if not ended or "area" not in figures or "core" not in figures:
        raise CheckFailure(f"openroad on {path} printed no complete figures")
    return figures


def slvt_share(args):
    """Per level and for the chip: SLVT cells over all standard cells."""
    problems = []
    counts = {}
    for level, override in (("tapir_bank", args.bank_netlist), ("tapir_rob", args.top_netlist)):
        path = override or check_inputs.netlist(level)
        if path is None or not os.path.isfile(path):
            problems.append(f"SLVT share: no final netlist of {level}")
            continue
        module = gate_netlist.read([path])[level]
        flavours = {"L": 0, "SL": 0, "R": 0}
        banks = 0
        for cell, _, _ in module.instances:
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
            if match:
                flavours[match.group(1)] += 1
            elif cell == "tapir_bank":
                banks += 1
        total = sum(flavours.values())
        if total == 0:
            problems.append(f"SLVT share: {path} holds no ASAP7 cell")
            continue
        counts[level] = (flavours, banks)
        share = 100.0 * flavours["SL"] / total
        log(f"SLVT share of {level}: {flavours['SL']} of {total} cells, {share:.1f}% "
            f"(LVT {flavours['L']}, RVT {flavours['R']}), from {path}")
        if share > SLVT_SHARE_PCT:
            problems.append(f"SLVT share of {level} is {share:.1f}%, over {SLVT_SHARE_PCT:.0f}%")
    if len(counts) == 2:
        bank, _ = counts["tapir_bank"]
        top, copies = counts["tapir_rob"]
        if copies != BANKS:
            problems.append(f"SLVT share: the top holds {copies} banks, not {BANKS}")
        slvt = top["SL"] + copies * bank["SL"]
        total = sum(top.values()) + copies * sum(bank.values())
        share = 100.0 * slvt / total
        log(f"SLVT share of the chip: {slvt} of {total} cells, {share:.1f}%")
        if share > SLVT_SHARE_PCT:
            problems.append(f"SLVT share of the chip is {share:.1f}%, over {SLVT_SHARE_PCT:.0f}%")
    return problems


def utilization(args):
    """The bank's utilization at placement, which set its outline, and at the end."""
    problems = []
    found = 0
    for stage, override in (("place", args.bank_place_odb), ("final", args.bank_final_odb)):
        path = override or check_inputs.database("tapir_bank", stage)
        if path is None or not os.path.isfile(path):
            problems.append(f"utilization: no {stage} database of tapir_bank")
            continue
        found += 1
        figures = read_database(path, os.path.join(args.out, f"bank_{stage}"))
        core = figures["core"]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = figures["area"]
        cells = area["cells"] + area["taps"]
        with_macros = 100.0 * (cells + area["macros"]) / core_area
        free = 100.0 * cells / (core_area - area["macros"])
        when = {"place": "placement", "final": "the end of the flow"}[stage]
        log(f"utilization of tapir_bank at {when} ({path}): cells and taps {cells:.0f} um2, macros "
            f"{area['macros']:.0f} um2, core {core_area:.0f} um2")
        log(f"  cells and macros over the core {with_macros:.1f}% (the outline's measure, target "
            f"{UTILIZATION_PCT:.0f}%); cells over the core less the macros {free:.1f}%")
        if stage == "place" and abs(with_macros - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
            problems.append(f"utilization of tapir_bank at placement is {with_macros:.1f}%, "
                            f"target {UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE_PCT:.0f} point")
    return problems


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(args):
    """Gaps between neighbouring banks, and between a bank and the top region."""
    problems = []
    path = args.top_odb or check_inputs.database("tapir_rob", "final") or check_inputs.database("tapir_rob", "place")
    if path is None or not os.path.isfile(path):
        return ["channels: no database of tapir_rob"]
    figures = read_database(path, os.path.join(args.out, "top"), cell_boxes=True)
    banks = {name: box for name, master, box in figures["macros"] if master == "tapir_bank"}
    log(f"channels of tapir_rob ({path}): {len(banks)} banks, {len(figures['rows'])} rows")
    if len(banks) != BANKS:
        return [f"channels: the top holds {len(banks)} banks, not {BANKS}"]
    if not figures["rows"]:
        return ["channels: the top has no rows, so its region is unknown"]
    rows = figures["rows"]
    region = [min(row[0] for row in rows), min(row[1] for row in rows),
              max(row[2] for row in rows), max(row[3] for row in rows)]
    log(f"  top region (its rows) x {region[0]:.3f} to {region[2]:.3f} um, y {region[1]:.3f} to {region[3]:.3f} um")
    areas = dict(banks, **{"top region": region})

    # Neighbours face each other across a gap that no third area crosses.
    # A third area that only grazes the gap, by less than GRAZE_UM, does not
    # close it.
    gaps = []
    names = sorted(areas)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = areas[first], areas[second]
            depth_x = overlap(a[0], a[2], b[0], b[2])
            depth_y = overlap(a[1], a[3], b[1], b[3])
            if depth_x > 1e-6 and depth_y > 1e-6:
                problems.append(f"channels: {first} and {second} overlap by {depth_x:.3f} x {depth_y:.3f} um")
                continue
            for axis, across in ((0, 1), (1, 0)):
                if overlap(a[across], a[across + 2], b[across], b[across + 2]) <= GRAZE_UM:
                    continue
                low_box, high_box = (a, b) if a[axis] <= b[axis] else (b, a)
                low, high = low_box[axis + 2], high_box[axis]
                start = max(a[across], b[across])
                end = min(a[across + 2], b[across + 2])
                blocked = any(overlap(low, high, areas[third][axis], areas[third][axis + 2]) > GRAZE_UM and
                              overlap(start, end, areas[third][across], areas[third][across + 2]) > GRAZE_UM
                              for third in names if third not in (first, second))
                if not blocked:
                    gaps.append((max(high - low, 0.0), first, second, "x" if axis == 0 else "y", low, high, start, end))
    for gap, first, second, axis, *_ in sorted(gaps, reverse=True):
        log(f"  {first} to {second}: {gap:.3f} um across {'x' if axis == 'x' else 'y'}")
        if gap > CHANNEL_UM + 1e-6:
            problems.append(f"channels: {gap:.3f} um between {first} and {second}, over {CHANNEL_UM:.0f} um")

    # A plain channel holds no cell
    inside = 0
    for name, box in figures["cells"]:
        for gap, first, second, axis, low, high, start, end in gaps:
            if gap <= 0:
                continue
            if axis == "x":
                crosses = overlap(box[0], box[2], low, high) > 1e-6 and overlap(box[1], box[3], start, end) > 1e-6
            else:
                crosses = overlap(box[1], box[3], low, high) > 1e-6 and overlap(box[0], box[2], start, end) > 1e-6
            if crosses:
                inside += 1
                if inside <= 3:
                    log(f"  cell {name} stands in the channel between {first} and {second}")
    log(f"  {inside} cells stand in the channels")
    if inside:
        problems.append(f"channels: {inside} cells stand in the channels")
    return problems


def read_arrivals(path):
    groups = {}
    pins = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SOURCE" and len(fields) == 3:
            log(f"  {fields[1]} was {fields[2]}")
        elif fields[0] == "ARRIVAL" and len(fields) == 8:
            groups[(fields[1], fields[2], fields[3])] = [int(fields[4])] + [float(value) for value in fields[5:]]
        elif fields[0] == "CLOCKPIN" and len(fields) == 4:
            pins[fields[1]] = (float(fields[2]), float(fields[3]))
        else:
            raise CheckFailure(f"unread line in {path}: {line.strip()}")
    return groups, pins


def clock_arrival(args):
    """Mean clock arrival at each bank's registers against the top's, from flat timing."""
    problems = []
    own = os.path.join("build", "signoff", "tapir_bank", "report.json")
    own_latency = None
    if os.path.isfile(own):
        figures = json.load(open(own)).get("figures", {})
        if "clock_latency_ns" in figures:
            own_latency = 1000.0 * figures["clock_latency_ns"]
    for corner in ("slow", "fast"):
        path = os.path.join(args.flat_timing, f"arrivals_func_{corner}.txt")
        if not os.path.isfile(path):
            problems.append(f"clock arrival: no flat timing arrivals at the {corner} corner ({path}); "
                            f"run make flat-timing")
            continue
        log(f"clock arrival at the {corner} corner, from {path} (ps, middle of early and late):")
        groups, pins = read_arrivals(path)
        top = groups.get(("top", "flop", "clk"))
        if top is None:
            problems.append(f"clock arrival: no top registers on clk in {path}")
            continue
        log(f"  top registers on clk: {top[0]}, mean {top[2]:.1f}, {top[1]:.1f} to {top[3]:.1f}")
        csr = groups.get(("top", "flop", "clk_csr"))
        if csr:
            log(f"  top registers on clk_csr: {csr[0]}, mean {csr[2]:.1f}, {csr[1]:.1f} to {csr[3]:.1f}")
        low, high = top[1], top[3]
        for index in range(BANKS):
            bank = f"u_bank{index}"
            flops = groups.get((bank, "flop", "clk"))
            if flops is None or bank not in pins:
                problems.append(f"clock arrival: {bank} is missing at the {corner} corner")
                continue
            pin = sum(pins[bank]) / 2
            offset = flops[2] - top[2]
            low, high = min(low, flops[1]), max(high, flops[3])
            sram = groups.get((bank, "sram", "clk"))
            sram_note = f", SRAMs mean {sram[2]:.1f}" if sram else ""
            log(f"  {bank}: clk port {pin:.1f}, registers mean {flops[2]:.1f} ({flops[1]:.1f} to {flops[3]:.1f}), "
                f"insertion in the bank {flops[2] - pin:.1f}, offset from the top {offset:+.1f}{sram_note}")
            if abs(offset) > LEVEL_OFFSET_PS:
                problems.append(f"clock arrival: {bank}'s registers are {offset:+.1f} ps from the top's mean "
                                f"at the {corner} corner, beyond {LEVEL_OFFSET_PS:.0f} ps")
        log(f"  spread over every clk register of both levels: {high - low:.1f} ps ({low:.1f} to {high:.1f})")
    if own_latency is not None:
        log(f"  the bank's own sign-off run gives a clock latency of {own_latency:.1f} ps")
    return problems


def commit_latency(args):
    """Every bank measured, and within the bound, in the latency run's log."""
    problems = []
    if args.bench_log:
        logs = [args.bench_log]
    else:
        # The RTL run is needed. The runs on netlists, where sign-off has
        # made them, must hold the bound too.
        logs = []
        for folder in ("build/signoff/tapir_rob", "build/signoff/bench_rob"):
            logs += glob.glob(os.path.join(folder, "bench", "run.test=latency.log"))
        if not logs:
            return ["commit latency: no log of the bench's latency run under build/signoff (run make bench)"]
        logs += sorted(glob.glob(os.path.join("build", "signoff", "*", "gatesim", "**", "run.test=latency*.log"),
                                 recursive=True))
    for path in logs:
        if not os.path.isfile(path):
            problems.append(f"commit latency: no log {path}")
            continue
        rounds = []
        figure = None
        verdict = None
        first_error = None
        for line in open(path):
            if first_error is None and ("%Error" in line or "BENCH FAIL" in line):
                first_error = line.strip()
            match = re.search(r"commit latency of banks 0 to 7, in cycles:((?:\s+\S+)*)\s*$", line)
            if match:
                values = match.group(1).split()
                if len(values) != BANKS or not all(value.isdigit() for value in values):
                    problems.append(f"commit latency: {path}: not {BANKS} figures in '{line.strip()}'")
                    continue
                rounds.append([int(value) for value in values])
            elif line.startswith("FIGURE commit_latency_cycles"):
                figure = line.split()[2]
            elif line.strip() in ("BENCH PASS", "BENCH FAIL"):
                verdict = line.strip()
        if not rounds:
            cause = f", it stopped at '{first_error}'" if first_error else ""
            problems.append(f"commit latency: {path} gives no latency for each bank{cause}")
            continue
        if verdict != "BENCH PASS":
            problems.append(f"commit latency: {path} ends without BENCH PASS")
        worst = [max(values) for values in zip(*rounds)]
        log(f"commit latency from {path}: {len(rounds)} rounds, worst per bank "
            f"{' '.join(str(value) for value in worst)} cycles (figure {figure})")
        for bank, value in enumerate(worst):
            if value > LATENCY_CYCLES:
                problems.append(f"commit latency: bank {bank} takes {value} cycles, over {LATENCY_CYCLES}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="The specification's targets that sign-off does not measure.")
    parser.add_argument("--only", default="slvt,utilization,channels,clocks,latency")
    parser.add_argument("--bank-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--bank-place-odb")
    parser.add_argument("--bank-final-odb")
    parser.add_argument("--top-odb")
    parser.add_argument("--flat-timing", default="build/checks/flat_timing")
    parser.add_argument("--bench-log")
    parser.add_argument("--out", default="build/checks/check_targets")
    args = parser.parse_args()
    steps = {"slvt": slvt_share, "utilization": utilization, "channels": channels,
             "clocks": clock_arrival, "latency": commit_latency}
    problems = []
    for name in args.only.split(","):
        if name not in steps:
            problems.append(f"unknown target group {name}")
            continue
        log(f"measuring {name}")
        try:
            problems += steps[name](args)
        except (CheckFailure, gate_netlist.NetlistError, OSError, subprocess.SubprocessError, KeyError) as failure:
            problems.append(f"{name}: {failure}")
        except Exception as failure:  # a crash fails the check too
            problems.append(f"{name}: crash: {type(failure).__name__}: {failure}")
    for problem in problems:
        log(f"problem: {problem}")
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print(f"CHECK FAIL check_targets: {problems[0]}{more}", flush=True)
        return 1
    print("CHECK PASS check_targets", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
