#!/usr/bin/env python3
# Drop of both levels at the bank landing points

import argparse
import itertools
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_inputs  # noqa: E402

BANKS = 8
NETS = ("VDD", "VSS")
LIMIT_PCT = 2.0
NODE_SNAP_UM = 1.0
CURRENT_TOLERANCE = 0.02
AGREEMENT_MV = 1.0
KIRCHHOFF_TOLERANCE = 0.002
NEGLIGIBLE_VOLTS = 1e-6
SAME_UM = 1e-4

# How the drop at a landing point is put together
#
# Sign-off's IR run of the bank holds the bank's M5 straps at the supply at
# the landing points, so its NET.current.csv gives the current that each
# landing point really carries. Sign-off's IR run of the top instead draws
# each bank's current from the middle of every M5 pin strap of the bank,
# spread over all of them, so its landing rows carry the wrong current.
#
# 1. Each landing point P lies on an M6 row of its rail, which is fed from
#    M7 through the V6 vias that the database holds on that row. The rows,
#    the V5 and V6 vias and their cuts are all read from the database.
# 2. The top's own drop is taken at the M7 end of each V6 via of the row
#    (node C). The top's voltage map holds instance terminals only, one per
#    bank and rail, so the drop at C is worked back from the bank's
#    terminal through the top run's own currents: along the M5 pin strap
#    from its middle to a landing node N, up the V5 via at N, along the row
#    from N to C and up the V6 via. The current map holds magnitudes only,
#    so the direction in each piece is taken from the currents at each
#    node, which must add up to zero. This is done from the landing nodes
#    on both sides of C, and the results must agree.
# 3. The row is then worked out again with the bank's currents. It is a
#    chain of M6 pieces between its V6 vias and landing points, each V6 via
#    tied to its node C at the top's drop there, and each landing point
#    drawing the bank's current. P thus draws from the V6 vias on both
#    sides, and the other landing points of the row add their share. The
#    V5 via at P adds the bank's current at P times its resistance.
# 4. The bank's own worst drop, from its voltage map, is added.
#
# M7 and the layers above still carry the top run's spread current, so the
# extra drop in M7 above a register file that draws more than its share is
# not counted.
#
# Resistances are those of the top's IR run (its NET.tcl), which sign-off
# takes from the kit's technology LEF or, where the LEF has none, from its
# own ASAP7 table (/opt/signoff/signoff/block.py: M5 0.463, M6 0.380 ohm a
# square, V5 11.8 and V6 8.2 ohm a cut). A wire's resistance is ohms a
# square times length over width, a via's is ohms a cut over its cuts. The
# limit is 2% of the supply that sign-off's IR runs use (its NET.tcl).

LAYOUT_SCRIPT = r"""
set db [odb::dbDatabase_create]
odb::read_db $db $::env(LANDING_ODB)
set block [[$db getChip] getBlock]
puts "LANDING UNITS [$block getDbUnitsPerMicron]"
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts "LANDING LAYER [$layer getName] [$layer getPitch]"
  }
}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set boxes {}
set master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tapir_bank"} {
    continue
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  puts "LANDING BANK [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
[$master getWidth] [$master getHeight]"
}
if {$master ne ""} {
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        puts "LANDING PIN [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}

# Keep the M6 wires and the V5 and V6 vias over the banks
proc near_bank {sbox} {
  foreach box $::boxes {
    lassign $box left bottom right top
    if {[$sbox xMax] >= $left && [$sbox xMin] <= $right && [$sbox yMax] >= $bottom && [$sbox yMin] <= $top} {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![near_bank $sbox]} {
        continue
      }
      set corners "[$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      if {![$sbox isVia]} {
        if {[[$sbox getTechLayer] getName] eq "M6"} {
          puts "LANDING WIRE [$net getName] M6 $corners"
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set cuts {}
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          lappend cuts [[$box getTechLayer] getName]
        }
      }
      set layer [lindex $cuts 0]
      if {$layer in {V5 V6}} {
        puts "LANDING VIA [$net getName] $layer [llength $cuts] $corners"
      }
    }
  }
}
puts "LANDING END"
"""


class CheckFailure(Exception):
    pass


def log(message):
    print(f"landing_ir: {message}", flush=True)


def need(path, what):
    if not path or not os.path.isfile(path):
        raise CheckFailure(f"no {what} ({path})")
    return path


# Top layout

def read_layout_lines(lines, source):
    layout = {"banks": {}, "pitches": {}, "pins": [], "wires": [], "vias": []}
    units = None
    ended = False
    for line in lines:
        fields = line.split()
        if fields[:1] != ["LANDING"]:
            continue
        kind = fields[1] if len(fields) > 1 else ""
        if kind == "UNITS" and len(fields) == 3:
            units = float(fields[2])
        elif kind == "LAYER" and len(fields) == 4:
            layout["pitches"][fields[2]] = float(fields[3])
        elif kind == "BANK" and len(fields) == 10:
            layout["banks"][fields[2]] = (fields[3], [float(value) for value in fields[4:]])
        elif kind == "PIN" and len(fields) == 8:
            layout["pins"].append((fields[2], fields[3], [float(value) for value in fields[4:]]))
        elif kind == "WIRE" and len(fields) == 8:
            layout["wires"].append((fields[2], fields[3], [float(value) for value in fields[4:]]))
        elif kind == "VIA" and len(fields) == 9:
            layout["vias"].append((fields[2], fields[3], int(fields[4]), [float(value) for value in fields[5:]]))
        elif kind == "END" and len(fields) == 2:
            ended = True
        else:
            raise CheckFailure(f"unread line in {source}: {line.strip()}")
    if not ended or not units:
        raise CheckFailure(f"{source} holds no complete layout")
    for layer in ("M5", "M6", "M7"):
        if layout["pitches"].get(layer, 0) <= 0:
            raise CheckFailure(f"{source} gives no routing pitch for {layer}")

    # Convert to um
    layout["pitches"] = {layer: value / units for layer, value in layout["pitches"].items()}
    layout["banks"] = {name: (orient, [value / units for value in numbers])
                       for name, (orient, numbers) in layout["banks"].items()}
    layout["pins"] = [(net, layer, [value / units for value in box]) for net, layer, box in layout["pins"]]
    layout["wires"] = [(net, layer, [value / units for value in box]) for net, layer, box in layout["wires"]]
    layout["vias"] = [(net, layer, cuts, [value / units for value in box]) for net, layer, cuts, box in layout["vias"]]
    return layout


def read_layout(args):
    """Banks, the bank's supply pins, and the M6 wires and V5 and V6 vias over the banks."""
    if args.top_layout:
        return read_layout_lines(open(need(args.top_layout, "top layout summary")), args.top_layout)
    odb = need(args.top_odb or check_inputs.database("tapir_rob"), "top database")
    os.makedirs(args.out, exist_ok=True)
    script = os.path.join(args.out, "layout.tcl")
    with open(script, "w") as handle:
        handle.write("# Written by scripts/landing_ir.py\n" + LAYOUT_SCRIPT)
    log(f"reading the top's grid over the banks from {odb}")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                capture_output=True, text=True, timeout=1800,
                                env=dict(os.environ, LANDING_ODB=odb))
    except FileNotFoundError:
        raise CheckFailure("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"reading {odb} took over 1800 s")
    if result.returncode != 0:
        raise CheckFailure(f"openroad failed on {odb}: {(result.stderr or result.stdout).strip()[-300:]}")
    summary = os.path.join(args.out, "layout.txt")
    with open(summary, "w") as handle:
        handle.write(result.stdout)
    return read_layout_lines(result.stdout.splitlines(), summary)


def placed(orient, box, size, x, y):
    """A point in the bank's own frame, in the die's frame for one placement."""
    left, bottom = box[0], box[1]
    width, height = size
    mirrored = {"R0": (x, y), "MX": (x, height - y), "MY": (width - x, y), "R180": (width - x, height - y)}
    if orient not in mirrored:
        raise CheckFailure(f"a bank placed {orient}, which the check does not map")
    local_x, local_y = mirrored[orient]
    return left + local_x, bottom + local_y


def inside(box, x, y, slack=1e-4):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def rows_of(wires):
    """The M6 rows of one rail: wires of one height joined where they touch."""
    heights = {}
    for box in wires:
        heights.setdefault((box[1], box[3]), []).append((box[0], box[2]))
    rows = []
    for (bottom, top), spans in heights.items():
        spans.sort()
        left, right = spans[0]
        for start, end in spans[1:]:
            if start > right + SAME_UM:
                rows.append([left, bottom, right, top])
                left = start
            right = max(right, end)
        rows.append([left, bottom, right, top])
    return rows


# Sign-off's IR runs

def run_settings(folder, net):
    """Supply and layer resistances of one sign-off IR run, from its script."""
    path = need(os.path.join(folder, f"{net}.tcl"), f"script of sign-off's {net} IR run")
    volts = ohms = None
    for line in open(path):
        if line.startswith("set ::so::volts "):
            volts = float(line.split('"')[1])
        elif line.startswith("set ::so::ohms "):
            values = re.findall(r'"([^"]*)"', line)
            ohms = {values[index]: float(values[index + 1]) for index in range(0, len(values) - 1, 2)}
    if volts is None or ohms is None:
        raise CheckFailure(f"{path} states no supply or no layer resistances")
    return volts, ohms


def total_current(folder, net, volts):
    """The run's total current: its power at the supply (the ground run states 0 V as its own)."""
    path = need(os.path.join(folder, f"{net}.log"), f"log of sign-off's {net} IR run")
    power = None
    for line in open(path):
        if match := re.match(r"Total power\s*:\s*(\S+) W", line):
            power = float(match[1])
    if power is None:
        raise CheckFailure(f"{path} gives no total power")
    return power / volts


def key_of(value):
    return round(float(value) * 10000)


def node(layer, x, y):
    return (layer, key_of(x), key_of(y))


def read_currents(path, layers, keep=None):
    """Edges of a current map between the given layers: {node: {neighbour: amperes}}."""
    need(path, "current map")
    graph = {}
    with open(path) as stream:
        header = stream.readline().strip()
        if not header.startswith("Node0 Layer,Node0 X location"):
            raise CheckFailure(f"{path} does not begin with the current map's header")
        for line in stream:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7:
                raise CheckFailure(f"unread line in {path}: {line.strip()}")
            if fields[0] not in layers or fields[3] not in layers:
                continue
            if keep and not keep(float(fields[1]), float(fields[2])):
                continue
            first, second = node(*fields[0:3]), node(*fields[3:6])
            current = abs(float(fields[6]))
            graph.setdefault(first, {})[second] = current
            graph.setdefault(second, {})[first] = current
    return graph


def worst_drop(path, volts, net):
    """The worst drop over every terminal of a voltage map: (volts, instance, x, y)."""
    need(path, "voltage map")
    worst = None
    with open(path) as stream:
        if not stream.readline().startswith("Instance,Terminal,Layer,X location"):
            raise CheckFailure(f"{path} does not begin with the voltage map's header")
        for line in stream:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise CheckFailure(f"unread line in {path}: {line.strip()}")
            drop = volts - float(fields[5]) if net == "VDD" else float(fields[5])
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0], float(fields[3]), float(fields[4]))
    if worst is None:
        raise CheckFailure(f"{path} holds no voltage")
    return worst


def terminals(path, net):
    """Each bank's terminal in the top's voltage map: {bank: (volts, x, y)}."""
    found = {}
    with open(need(path, "voltage map of the top")) as stream:
        for line in stream:
            if line.startswith("u_bank"):
                fields = line.rstrip("\n").split(",")
                if len(fields) != 6 or fields[1] != net:
                    raise CheckFailure(f"unread line in {path}: {line.strip()}")
                found[fields[0]] = (float(fields[5]), float(fields[3]), float(fields[4]))
    return found


# The bank's run

def landing_currents(graph, points):
    """Current drawn at each landing point: the sum over the edges of its node, since the node is held."""
    by_strap = {}
    for key in graph:
        if key[0] == "M5":
            by_strap.setdefault(key[1], []).append(key)
    found = []
    for x, y in points:
        candidates = by_strap.get(key_of(x), [])
        if not candidates:
            raise CheckFailure(f"the bank's run has no M5 node on the strap at x = {x:.3f} um")
        nearest = min(candidates, key=lambda key: abs(key[2] / 10000 - y))
        distance = abs(nearest[2] / 10000 - y)
        if distance > NODE_SNAP_UM:
            raise CheckFailure(f"the bank's run has no M5 node within {NODE_SNAP_UM} um of ({x:.3f}, {y:.3f})")
        found.append(sum(graph[nearest].values()))
    return found


# The top's run at a crossing

class NoPath(Exception):
    pass


class TopRun:
    """The top run's current map over the banks, with the resistance of each of its pieces."""

    def __init__(self, graph, ohms, pitches, rows, vias, pins, drops):
        self.graph = graph
        self.ohms = ohms
        self.rows = rows
        self.pins = pins
        self.drops = drops

        # The solver merges the nodes of a wire that lie within ten routing
        # pitches (10 um at most) of each other, so a via's node in the
        # current map can stand up to half that away from the via.
        self.reach = {layer: min(10.0, 10 * pitch) / 2 + SAME_UM for layer, pitch in pitches.items()}

        # Index the narrow side of each via, which keeps the via's own x
        self.columns = {}
        for key in graph:
            if key[0] in ("M5", "M7"):
                self.columns.setdefault((key[0], key[1]), []).append(key)
        self.cuts = {}
        for layer, narrow in (("V5", "M5"), ("V6", "M7")):
            for cuts, box in vias[layer]:
                x, y = centre(box)
                self.cuts.setdefault((narrow, key_of(x)), []).append((y, cuts))

    def column(self, layer, x, low, high):
        return [key for key in self.columns.get((layer, key_of(x)), []) if low - SAME_UM <= key[2] / 10000 <= high + SAME_UM]

    def resistance(self, first, second):
        lower, upper = sorted((first, second), key=lambda key: key[0])
        x, y = lower[1] / 10000, lower[2] / 10000
        if lower[0] == upper[0] == "M6":
            row = [row for row in self.rows if inside(row, x, y) and inside(row, upper[1] / 10000, y)]
            if not row:
                raise NoPath(f"the top's run has an M6 piece off the rows at ({x:.3f}, {y:.3f})")
            return self.ohms["M6"] * abs(upper[1] - lower[1]) / 10000 / (row[0][3] - row[0][1])
        if lower[0] == upper[0] == "M5":
            pin = [box for box, _ in self.pins if inside(box, x, y)]
            if not pin:
                raise NoPath(f"the top's run has an M5 piece off the bank's pins at ({x:.3f}, {y:.3f})")
            return self.ohms["M5"] * abs(upper[2] - lower[2]) / 10000 / (pin[0][2] - pin[0][0])
        if (lower[0], upper[0]) in (("M5", "M6"), ("M6", "M7")):
            layer, narrow = ("V5", lower) if lower[0] == "M5" else ("V6", upper)
            y = narrow[2] / 10000
            cuts = sum(count for via_y, count in self.cuts.get((narrow[0], narrow[1]), [])
                       if abs(via_y - y) <= self.reach[narrow[0]])
            if not cuts:
                raise NoPath(f"the top's run has a {layer} via at ({narrow[1] / 10000:.3f}, {y:.3f}) "
                             "that the database does not hold")
            return self.ohms[layer] / cuts
        raise NoPath(f"the top's run joins {first[0]} and {second[0]} at ({x:.3f}, {y:.3f})")

    def tolerance(self, key):
        return KIRCHHOFF_TOLERANCE * sum(self.graph[key].values()) + 1e-12

    def direction(self, previous, middle, following, sign):
        """Direction of the current from middle to following, given that from previous to middle (+1 along the path).

        None where the currents at middle fit either direction."""
        edges = self.graph[middle]
        others = [amperes for key, amperes in edges.items() if key not in (previous, following)]
        where = f"({middle[0]} {middle[1] / 10000:.3f}, {middle[2] / 10000:.3f})"
        if len(others) > 8:
            raise NoPath(f"the top's run has {len(edges)} pieces at one node {where}")
        tolerance = self.tolerance(middle)
        found = set()
        for onward in (1, -1):
            for signs in itertools.product((1, -1), repeat=len(others)):
                residue = (sign * edges[previous] - onward * edges[following]
                           + sum(value * amperes for value, amperes in zip(signs, others)))
                if abs(residue) <= tolerance:
                    found.add(onward)
        if not found:
            raise NoPath(f"the top run's currents do not add up at {where}")
        return found.pop() if len(found) == 1 else None

    def strap_path(self, landing):
        """M5 nodes from a landing node along its pin strap to the middle, where the top draws the bank's current."""
        x, y = landing[1] / 10000, landing[2] / 10000
        pin = [(box, bank) for box, bank in self.pins if inside(box, x, y)]
        if not pin:
            raise NoPath(f"the top's V5 via at ({x:.3f}, {y:.3f}) lands on no pin of a bank")
        box, bank = pin[0]
        middle = (box[1] + box[3]) / 2
        strap = sorted(self.column("M5", x, box[1], box[3]), key=lambda key: key[2])
        sink = min(strap, key=lambda key: abs(key[2] / 10000 - middle))
        if abs(sink[2] / 10000 - middle) > self.reach["M5"]:
            raise NoPath(f"the top's run has no node at the middle of the pin strap at x = {x:.3f} um")
        path = [landing]
        step = 1 if sink[2] > landing[2] else -1
        for key in strap[strap.index(landing) + step::step] if sink != landing else []:
            if key not in self.graph[path[-1]]:
                raise NoPath(f"the top's run breaks the pin strap at x = {x:.3f} um")
            path.append(key)
            if key == sink:
                break
        return path, bank

    def path_drop(self, path):
        """The drop from the first node of a path to its last, and the part of it whose direction is open."""
        pieces = []
        for first, second in zip(path, path[1:]):
            amperes = self.graph[first][second]
            weak = amperes <= max(self.tolerance(first), self.tolerance(second))
            pieces.append((amperes * self.resistance(first, second), weak))

        # Chain the directions from piece to piece. A piece whose current
        # is within the rounding of its nodes' currents has no direction,
        # and a node whose currents fit either direction breaks the chain,
        # so the chain starts again after them.
        stretches = [[]]
        loose = 0.0
        sign = 1
        for index, (volts, weak) in enumerate(pieces):
            if index and pieces[index - 1][1]:
                stretches.append([])
                sign = 1
            elif index and not weak:
                sign = self.direction(path[index - 1], path[index], path[index + 1], sign)
                if sign is None:
                    stretches.append([])
                    sign = 1
            if weak:
                loose += volts
            else:
                stretches[-1].append((volts, sign, index))

        # Orient the last stretch by its last piece, which carries its arm's
        # current into the pin's middle, and the first by its V6 via, which
        # carries the row's current down from M7. A V6 via at the end of a
        # row can carry a little current up, so an unbroken chain is
        # oriented by its last piece.
        drop = 0.0
        for place, stretch in enumerate(stretches):
            if not stretch:
                continue
            _, last_sign, last_index = stretch[-1]
            if place == len(stretches) - 1 and last_index == len(pieces) - 1:
                orient = last_sign
            elif place == 0 and stretch[0][2] == 0:
                orient = stretch[0][1]
            elif sum(volts for volts, _, _ in stretch) < 10 * NEGLIGIBLE_VOLTS:
                loose += sum(volts for volts, _, _ in stretch)
                continue
            else:
                raise NoPath("the direction of the top run's current is not decided along the path from "
                             f"({path[0][1] / 10000:.3f}, {path[0][2] / 10000:.3f})")
            drop += orient * sum(volts * value for volts, value, _ in stretch)
        return drop, loose

    def crossing(self, via):
        """The top run's drop at the M7 end of a V6 via, from each landing node beside it; or why not."""
        x, y = centre(via)
        tops = [key for key in self.column("M7", x, y - self.reach["M7"], y + self.reach["M7"])
                if any(other[0] == "M6" for other in self.graph[key])]
        if not tops:
            return "the top's run has no V6 via there"
        top = min(tops, key=lambda key: abs(key[2] / 10000 - y))
        start = min((key for key in self.graph[top] if key[0] == "M6"),
                    key=lambda key: abs(key[1] / 10000 - x) + abs(key[2] / 10000 - y))

        # Walk the row each way to the first landing node
        routes = [[top, start]]
        for first in [key for key in self.graph[start] if key[0] == "M6" and key[2] == start[2]]:
            route = [top, start, first]
            while not any(key[0] == "M5" for key in self.graph[route[-1]]):
                onward = [key for key in self.graph[route[-1]]
                          if key[0] == "M6" and key[2] == start[2] and key != route[-2]]
                if any(key[0] == "M7" for key in self.graph[route[-1]]) or len(onward) != 1:
                    route = None
                    break
                route.append(onward[0])
            if route:
                routes.append(route)
        estimates = []
        reasons = []
        looseness = 0.0
        for route in routes:
            for landing in [key for key in self.graph[route[-1]] if key[0] == "M5"]:
                try:
                    strap, bank = self.strap_path(landing)
                    if bank not in self.drops:
                        raise NoPath(f"{bank} has no terminal in the top's voltage map")
                    drop, loose = self.path_drop(route + strap)
                    estimates.append(self.drops[bank] - drop)
                    looseness = max(looseness, loose)
                except NoPath as reason:
                    reasons.append(str(reason))
        if not estimates:
            return reasons[0] if reasons else "no landing node next to the crossing leads to a bank's pin in the top's run"
        if max(estimates) - min(estimates) > AGREEMENT_MV / 1000:
            return (f"the top's run gives {', '.join(f'{value * 1e3:.2f}' for value in estimates)} mV from the "
                    f"landing nodes beside the crossing, more than {AGREEMENT_MV:g} mV apart")
        return max(estimates), max(estimates) - min(estimates), looseness


# The row with the bank's currents

def solve_row(nodes, ohms_per_um):
    """Drops along a row: nodes sorted by x, each [x, amperes drawn, (drop, ohms) of its feed or None]."""
    count = len(nodes)
    diagonal = [0.0] * count
    upper = [0.0] * count
    right = [0.0] * count
    for index, (x, amperes, feed) in enumerate(nodes):
        right[index] = amperes
        if feed:
            diagonal[index] += 1 / feed[1]
            right[index] += feed[0] / feed[1]
        if index + 1 < count:
            conductance = 1 / (ohms_per_um * (nodes[index + 1][0] - x))
            diagonal[index] += conductance
            diagonal[index + 1] += conductance
            upper[index] = -conductance

    # Eliminate down the chain, then solve back up
    for index in range(1, count):
        factor = upper[index - 1] / diagonal[index - 1]
        diagonal[index] -= factor * upper[index - 1]
        right[index] -= factor * right[index - 1]
    drops = [0.0] * count
    for index in reversed(range(count)):
        following = upper[index] * drops[index + 1] if index + 1 < count else 0.0
        drops[index] = (right[index] - following) / diagonal[index]
    return drops


def row_nodes(crossings, loads):
    """The chain of one row from its V6 vias (x, half width, feed) and landing points (x, amperes).

    Returns the nodes by x and the node of each landing point. A landing
    point under a V6 via is fed straight down through it."""
    merged = {}
    for x, _, feed in crossings:
        merged.setdefault(key_of(x), [x, 0.0, None])[2] = feed
    keys = []
    for x, amperes in loads:
        under = [crossing for crossing, half, _ in crossings if abs(crossing - x) <= half + SAME_UM]
        keys.append(key_of(under[0] if under else x))
        merged.setdefault(keys[-1], [x, 0.0, None])[1] += amperes
    order = sorted(merged)
    return [merged[key] for key in order], [order.index(key) for key in keys]


# The check

def measure(args):
    problems = []
    rows = []

    # Landing points in the bank's frame
    sources = tomllib.load(open(need(args.sources, "bank power sources"), "rb")).get("power", {}).get("sources", {})
    points = {}
    for net in NETS:
        entries = sources.get(net)
        if not entries or any(len(entry) != 3 or entry[0] != "M5" for entry in entries):
            raise CheckFailure(f"{args.sources} gives no M5 landing points for {net}")
        points[net] = [(float(entry[1]), float(entry[2])) for entry in entries]
        log(f"{net}: {len(points[net])} landing points in {args.sources}")

    layout = read_layout(args)
    banks = layout["banks"]
    if len(banks) != BANKS:
        raise CheckFailure(f"the top holds {len(banks)} banks, not {BANKS}")
    log("placements: " + ", ".join(f"{name} {orient}" for name, (orient, _) in sorted(banks.items())))

    for net in NETS:
        log(f"{net}: reading sign-off's IR runs")
        volts, ohms = run_settings(args.top_ir, net)
        bank_volts, _ = run_settings(args.bank_ir, net)
        if abs(bank_volts - volts) > 1e-9:
            raise CheckFailure(f"the bank's {net} run is at {bank_volts} V and the top's at {volts} V")
        for layer in ("M5", "M6", "V5", "V6"):
            if layer not in ohms:
                raise CheckFailure(f"the top's {net} run states no resistance for {layer}")
        limit_volts = LIMIT_PCT / 100 * volts
        log(f"{net}: supply {volts} V, limit {limit_volts * 1e3:.1f} mV; M5 {ohms['M5']}, M6 {ohms['M6']} ohm a square, "
            f"V5 {ohms['V5']}, V6 {ohms['V6']} ohm a cut")

        # The bank's own currents and worst drop
        bank_graph = read_currents(os.path.join(args.bank_ir, f"{net}.current.csv"), ("M4", "M5"))
        drawn = landing_currents(bank_graph, points[net])
        expected = total_current(args.bank_ir, net, volts)
        log(f"{net}: the bank's run draws {sum(drawn) * 1e3:.2f} mA at its landing points, "
            f"{max(drawn) * 1e3:.2f} mA at most; its log gives {expected * 1e3:.2f} mA in all")
        if abs(sum(drawn) - expected) > CURRENT_TOLERANCE * expected:
            raise CheckFailure(f"the {net} currents at the landing points add up to {sum(drawn) * 1e3:.2f} mA, "
                               f"not the bank's {expected * 1e3:.2f} mA")
        own, instance, own_x, own_y = worst_drop(os.path.join(args.bank_ir, f"{net}.voltage.csv"), volts, net)
        log(f"{net}: the bank's own worst drop is {own * 1e3:.1f} mV ({100 * own / volts:.2f}%) at {instance} "
            f"({own_x:.3f}, {own_y:.3f})")

        # The top's grid over the banks
        wires = [box for owner, layer, box in layout["wires"] if owner == net and layer == "M6"]
        landing_rows = rows_of(wires)
        vias = {layer: [(cuts, box) for owner, cut, cuts, box in layout["vias"] if owner == net and cut == layer]
                for layer in ("V5", "V6")}
        pins = [box for owner, layer, box in layout["pins"] if owner == net and layer == "M5"]
        if not pins:
            raise CheckFailure(f"the bank has no M5 pin on {net}")
        placed_pins = []
        for name, (orient, numbers) in sorted(banks.items()):
            for pin in pins:
                corners = [placed(orient, numbers[:4], numbers[4:], *pin[0:2]),
                           placed(orient, numbers[:4], numbers[4:], *pin[2:4])]
                placed_pins.append(([min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                                     max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1])], name))
        log(f"{net}: {len(wires)} M6 wires in {len(landing_rows)} rows, {len(vias['V5'])} V5 and "
            f"{len(vias['V6'])} V6 vias over the banks")

        # The top's run over the banks
        boxes = [numbers[:4] for _, (_, numbers) in banks.items()]
        top_graph = read_currents(os.path.join(args.top_ir, f"{net}.current.csv"), ("M5", "M6", "M7"),
                                  keep=lambda x, y: any(inside(box, x, y, 20.0) for box in boxes))
        top_terminals = terminals(os.path.join(args.top_ir, f"{net}.voltage.csv"), net)
        terminal_drops = {name: volts - value if net == "VDD" else value
                          for name, (value, _, _) in top_terminals.items()}
        for name in sorted(banks):
            if name not in top_terminals:
                problems.append(f"{name} {net}: no terminal in the top's voltage map")
        run = TopRun(top_graph, ohms, layout["pitches"], landing_rows, vias, placed_pins, terminal_drops)
        log(f"{net}: {sum(len(edges) for edges in top_graph.values()) // 2} edges of the top's run, "
            f"terminal drops {min(terminal_drops.values(), default=0) * 1e3:.2f} to "
            f"{max(terminal_drops.values(), default=0) * 1e3:.2f} mV")

        # Put each landing point on its row and V5 via
        columns = {}
        for cuts, via in vias["V5"]:
            columns.setdefault(int(centre(via)[0]), []).append((cuts, via))
        by_row = {}
        missed = {}
        for name, (orient, numbers) in sorted(banks.items()):
            for (local_x, local_y), amperes in zip(points[net], drawn):
                x, y = placed(orient, numbers[:4], numbers[4:], local_x, local_y)
                row = [index for index, row in enumerate(landing_rows) if inside(row, x, y)]
                landing = [(cuts, via) for column in (int(x) - 1, int(x), int(x) + 1)
                           for cuts, via in columns.get(column, []) if inside(via, x, y)]
                if not row or not landing:
                    missed.setdefault(name, []).append((local_x, local_y, x, y))
                    continue
                row = max(row, key=lambda index: landing_rows[index][2] - landing_rows[index][0])
                by_row.setdefault(row, []).append((name, x, y, amperes, sum(cuts for cuts, _ in landing)))
        for name, places in missed.items():
            local_x, local_y, x, y = places[0]
            problems.append(f"{name} {net}: {len(places)} of the bank's landing points meet no {net} row and V5 via "
                            f"of the top, first ({local_x:.3f}, {local_y:.3f}) in the bank at ({x:.3f}, {y:.3f})")

        # Work each row out again with the bank's currents
        trouble = {}
        worst = {}
        worked = spread = loose = 0
        for index, landed in sorted(by_row.items()):
            row = landing_rows[index]
            feeds = []
            for cuts, via in vias["V6"]:
                x, y = centre(via)
                if not inside(row, x, y):
                    continue
                found = run.crossing(via)
                if isinstance(found, str):
                    for name in sorted({name for name, *_ in landed}):
                        trouble.setdefault((name, found, "V6 via"), []).append((x, y))
                    continue
                worked += 1
                spread = max(spread, found[1])
                loose = max(loose, found[2])
                feeds.append((x, (via[2] - via[0]) / 2, (found[0], ohms["V6"] / cuts)))
            if len(feeds) < len([via for _, via in vias["V6"] if inside(row, *centre(via))]):
                continue
            if not feeds:
                for name in sorted({name for name, *_ in landed}):
                    trouble.setdefault((name, "a landing row meets no M7 strap of its rail", "row"),
                                       []).append((row[0], (row[1] + row[3]) / 2))
                continue
            chain, places = row_nodes(feeds, [(x, amperes) for _, x, _, amperes, _ in landed])
            ohms_per_um = ohms["M6"] / (row[3] - row[1])
            total = solve_row(chain, ohms_per_um)
            fed = solve_row([[x, 0.0, feed] for x, _, feed in chain], ohms_per_um)
            for (name, x, y, amperes, cuts), place in zip(landed, places):
                top = fed[place]
                row_drop = total[place] - top + amperes * ohms["V5"] / cuts
                if name not in worst or top + row_drop > worst[name][0]:
                    worst[name] = (top + row_drop, top, row_drop, amperes, x, y)
        log(f"{net}: the top's drop worked back at {worked} V6 vias, the landing nodes beside each "
            f"within {spread * 1e3:.3f} mV, pieces of open direction {loose * 1e3:.3f} mV at most")
        for (name, reason, what), places in sorted(trouble.items()):
            problems.append(f"{name} {net}: {reason}, at {len(places)} {what}{'s' if len(places) > 1 else ''}, "
                            f"first at ({places[0][0]:.3f}, {places[0][1]:.3f})")

        for name in sorted(worst):
            total, top, row_drop, amperes, x, y = worst[name]
            share = 100 * (total + own) / volts
            rows.append({"bank": name, "net": net, "orient": banks[name][0], "x": x, "y": y, "amperes": amperes,
                         "top": 100 * top / volts, "row": 100 * row_drop / volts, "own": 100 * own / volts,
                         "sum": share})
            if total + own > limit_volts:
                problems.append(f"{name} {net}: {share:.2f}% at ({x:.3f}, {y:.3f}) with the bank's own "
                                f"{100 * own / volts:.2f}%, over {LIMIT_PCT:.0f}%")
        for name in sorted(set(banks) - set(worst)):
            if not any(text.startswith(f"{name} {net}:") for text in problems):
                problems.append(f"{name} {net}: no landing point was worked out")
    rows.sort(key=lambda row: (row["bank"], row["net"]))
    problems.sort(key=lambda text: not text.startswith("u_bank"))
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description="Drop of both levels at the bank landing points, with the bank's own currents.")
    parser.add_argument("--bank-ir", default="build/signoff/tapir_bank/ir")
    parser.add_argument("--top-ir", default="build/signoff/tapir_rob/ir")
    parser.add_argument("--sources", default="signoff/tapir_bank.sources.toml")
    parser.add_argument("--top-odb")
    parser.add_argument("--top-layout", help="a layout summary written earlier, instead of reading the database")
    parser.add_argument("--out", default="build/checks/landing_ir")
    args = parser.parse_args()
    problems = []
    rows = []
    try:
        rows, problems = measure(args)
    except (CheckFailure, OSError, tomllib.TOMLDecodeError, ValueError, KeyError) as failure:
        problems.append(str(failure))
    except Exception as failure:  # a crash fails the check too
        problems.append(f"crash: {type(failure).__name__}: {failure}")

    if rows:
        log("worst landing point of each bank and rail (drops in % of the supply):")
        log(f"  {'bank':<8} {'rail':<4} {'orient':<6} {'point (um, die)':>18} {'mA':>6} {'top':>6} {'row':>6} "
            f"{'bank':>7} {'sum':>7} {'limit':>6}  verdict")
        for row in rows:
            log(f"  {row['bank']:<8} {row['net']:<4} {row['orient']:<6} {row['x']:>8.3f},{row['y']:>8.3f} "
                f"{row['amperes'] * 1e3:>6.2f} {row['top']:>6.2f} {row['row']:>6.2f} {row['own']:>7.2f} "
                f"{row['sum']:>7.2f} {LIMIT_PCT:>6.1f}  {'FAIL' if row['sum'] > LIMIT_PCT else 'pass'}")
    for problem in problems:
        log(f"problem: {problem}")
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print(f"CHECK FAIL landing_ir: {problems[0]}{more}", flush=True)
        return 1
    print("CHECK PASS landing_ir", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
