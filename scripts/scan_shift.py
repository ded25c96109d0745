#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import json
import os
import random
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import check_inputs  # noqa: E402
import gate_netlist  # noqa: E402

# Chains of each level: count, clock of each chain, bank chains that each passes
PLAN = {
    "tapir_bank": {"chains": 4, "clock": lambda chain: "clk", "bank_chains": lambda chain: 0},
    "tapir_rob": {"chains": 17,
                  "clock": lambda chain: "clk_csr" if chain == 16 else "clk",
                  "bank_chains": lambda chain: 0 if chain == 16 else 2},
}
MARGIN_CYCLES = 256


class CheckFailure(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


def is_scan_flop(library, cell):
    pins = library.pins.get(cell, {})
    return "SI" in pins and "SE" in pins and ("QN" in pins or "Q" in pins)


class Tracer:
    def __init__(self, module, library, bank_chains=None):
        self.module = module
        self.library = library
        self.net = gate_netlist.Connectivity(module, library)
        self.bank_chains = bank_chains or {}
        self.clock_roots = {}

    def scan_sinks(self, bit, inverted=False, depth=0):
        """Scan inputs and output ports that a bit reaches through buffers and inverters."""
        found = []
        if depth > 64:
            raise CheckFailure(f"{self.module.name}: buffer chain deeper than 64 at {bit}")
        for load in self.net.loads.get(bit, []):
            if load[0] == "port":
                if load[1] == "scan_out":
                    found.append(("port", load[2], inverted))
                continue
            instance, cell, pin = load
            if cell in self.library.buffers and pin == self.library.buffers[cell][0]:
                output, inverts = self.library.buffers[cell][1], self.library.buffers[cell][2]
                following = self.net.pin_bit(instance, output)
                if following is not None:
                    found.extend(self.scan_sinks(following, inverted ^ inverts, depth + 1))
            elif pin == "SI" and is_scan_flop(self.library, cell):
                found.append(("flop", instance, inverted))
            elif cell in self.bank_chains and pin.startswith("scan_in["):
                found.append(("bank", (instance, int(pin[8:-1])), inverted))
        return found

    def clock_root(self, bit, depth=0):
        """The port at the root of a clock net, through buffers, inverters and clock gates."""
        if bit in self.clock_roots:
            return self.clock_roots[bit]
        root = f"no driver of {bit}"
        drivers = self.net.drivers.get(bit, [])
        if len(drivers) == 1 and depth < 200:
            driver = drivers[0]
            if driver[0] == "port":
                root = driver[1]
            else:
                instance, cell, pin = driver
                if cell in self.library.buffers:
                    root = self.clock_root(self.net.pin_bit(instance, self.library.buffers[cell][0]), depth + 1)
                elif pin == "GCLK":
                    root = self.clock_root(self.net.pin_bit(instance, "CLK"), depth + 1)
                else:
                    root = f"{cell} {instance}"
        elif len(drivers) > 1:
            root = f"{len(drivers)} drivers of {bit}"
        self.clock_roots[bit] = root
        return root

    def chain(self, index):
        """Length, inversion, scan flops, bank chains passed and clock roots of one chain."""
        module = self.module
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if start not in module.bits("scan_in") or end not in module.bits("scan_out"):
            raise CheckFailure(f"{module.name} has no port pair {start}, {end}")
        bit = self.net.find(start)
        length = 0
        inverted = False
        flops = []
        banks = []
        clocks = set()
        seen = set()
        while True:
            sinks = self.scan_sinks(bit)
            ends = [sink for sink in sinks if sink[0] == "port"]
            steps = [sink for sink in sinks if sink[0] != "port"]
            if ends and steps:
                raise CheckFailure(f"{module.name} chain {index} forks after {length} flops at {bit}")
            if ends:
                names = [sink[1] for sink in ends]
                if names != [end]:
                    raise CheckFailure(f"{module.name} chain {index} reaches {', '.join(names)} instead of {end}")
                inverted ^= ends[0][2]
                return {"length": length, "inverted": inverted, "flops": flops, "banks": banks,
                        "clocks": sorted(clocks)}
            if len(steps) != 1:
                where = "ends open" if not steps else f"forks into {len(steps)} scan inputs"
                raise CheckFailure(f"{module.name} chain {index} {where} after {length} flops, at net {bit}")
            kind, element, through = steps[0]
            if element in seen:
                raise CheckFailure(f"{module.name} chain {index} loops at {element}")
            seen.add(element)
            inverted ^= through
            if kind == "flop":
                cell = self.net.instances[element][0]
                output = "QN" if "QN" in self.library.pins[cell] else "Q"
                inverted ^= output == "QN"
                flops.append(element)
                length += 1
                clocks.add(self.clock_root(self.net.pin_bit(element, "CLK")))
                bit = self.net.pin_bit(element, output)
            else:
                instance, inner = element
                cell = self.net.instances[instance][0]
                passed = self.bank_chains[cell][inner]
                length += passed["length"]
                inverted ^= passed["inverted"]
                banks.append(f"{instance}:{inner}")
                clocks.add(self.clock_root(self.net.pin_bit(instance, "clk")))
                bit = self.net.pin_bit(instance, f"scan_out[{inner}]")
            if bit is None:
                raise CheckFailure(f"{module.name} chain {index} ends open after {element}")

    def scan_flops(self):
        return [name for cell, name, _ in self.module.instances if is_scan_flop(self.library, cell)]


def trace_level(level, module, library, bank_chains):
    plan = PLAN[level]
    tracer = Tracer(module, library, bank_chains)
    chains = {}
    problems = []
    for index in range(plan["chains"]):
        try:
            chain = tracer.chain(index)
        except CheckFailure as failure:
            problems.append(str(failure))
            continue
        chains[index] = chain
        wanted = plan["clock"](index)
        note = ""
        if chain["clocks"] and chain["clocks"] != [wanted]:
            problems.append(f"{level} chain {index} is clocked by {', '.join(chain['clocks'])}, not {wanted} alone")
        if len(chain["banks"]) != plan["bank_chains"](index):
            problems.append(f"{level} chain {index} passes {len(chain['banks'])} bank chains, planned "
                            f"{plan['bank_chains'](index)}")
        if chain["banks"]:
            note = f", through {' '.join(chain['banks'])}"
        log(f"{level} chain {index}: {chain['length']} flops ({len(chain['flops'])} of its own), "
            f"{'inverting' if chain['inverted'] else 'not inverting'}, clock {','.join(chain['clocks']) or 'none'}{note}")
        if chain["length"] == 0:
            problems.append(f"{level} chain {index} holds no scan flop")

    # Every scan flop sits on exactly one chain
    own = tracer.scan_flops()
    on_chains = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(on_chains) != len(set(on_chains)):
        problems.append(f"{level}: a scan flop is on two chains")
    off = len(set(own) - set(on_chains))
    log(f"{level}: {len(own)} scan flops, {len(set(on_chains))} on the chains")
    if off and len(chains) == plan["chains"]:
        problems.append(f"{level}: {off} of {len(own)} scan flops are on no chain")
    return chains, problems


def write_bench(level, module, design, folder, cycles):
    """A testbench that shifts a random pattern and prints both ends of every chain."""
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    width_in = module.width("scan_in")
    lines = ["// Scan shift testbench, written by scripts/scan_shift.py", "", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;"]
    for name in module.port_order:
        width = module.width(name)
        declared = f"[{width - 1}:0] " if module.ranges[name] is not None else ""
        lines.append(f"  logic {declared}{name};")
    lines += ["", f"  {level} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in module.port_order))
    lines += ["  );", "", "  longint unsigned state;", "  integer cycle;", "", "  initial begin"]
    for name in module.port_order:
        if module.ports[name] != "input":
            continue
        if name in clocks:
            lines.append(f"    {name} = 1'b0;")
        elif any(reset["port"] == name for reset in resets):
            active = [reset["active"] for reset in resets if reset["port"] == name][0]
            lines.append(f"    {name} = 1'b{1 if active == 'low' else 0};")
        elif name == "scan_en":
            lines.append("    scan_en = 1'b1;")
        elif name != "scan_in":
            lines.append(f"    {name} = '0;")
    seed = random.Random(level).getrandbits(63) | 1
    lines += [f"    state = 64'd{seed};", f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      state = state ^ (state << 13);", "      state = state ^ (state >> 7);",
              "      state = state ^ (state << 17);", f"      scan_in = state[{width_in - 1}:0];", "      #2;",
              f"      $display(\"SCAN %0d %h %h\", cycle, scan_in, scan_out);", "      #3;"]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += ["      #5;"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end", "    $display(\"SCAN DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    path = os.path.join(folder, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def simulate(level, netlists, model_files, module, design, folder, cycles, threads, timeout):
    bench = write_bench(level, module, design, folder, cycles)
    build = os.path.join(folder, "obj")

    # Compile without optimization: a few thousand cycles take seconds, and
    # optimizing the C++ of a flat netlist takes most of the build.
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_shift_tb", "-Mdir", build, "-o", "scan_shift", "-j", str(threads),
               "--build-jobs", str(threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += model_files + netlists + [bench]
    log(f"{level}: building the simulation in Verilator ({threads} threads), log in {folder}/build.log")
    started = time.time()
    with open(os.path.join(folder, "build.log"), "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"{level}: the Verilator build took over {timeout} s")
    if result.returncode != 0:
        tail = open(os.path.join(folder, "build.log")).read().strip().splitlines()[-5:]
        raise CheckFailure(f"{level}: the Verilator build failed: {' | '.join(tail)}")
    log(f"{level}: built in {time.time() - started:.0f} s; shifting {cycles} cycles")
    started = time.time()
    try:
        result = subprocess.run([os.path.join(build, "scan_shift")], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"{level}: the simulation took over {timeout} s")
    with open(os.path.join(folder, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckFailure(f"{level}: the simulation stopped with status {result.returncode}")
    inputs, outputs = [], []
    done = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["SCAN"] and len(fields) == 4:
            if int(fields[1]) != len(inputs):
                raise CheckFailure(f"{level}: simulation line out of order: {line}")
            if any(character in fields[2] + fields[3] for character in "xXzZ"):
                raise CheckFailure(f"{level}: unknown value in cycle {fields[1]}: {line}")
            inputs.append(int(fields[2], 16))
            outputs.append(int(fields[3], 16))
        elif fields == ["SCAN", "DONE"]:
            done = True
        elif line.startswith("- ") or not line.strip():
            continue
        else:
            raise CheckFailure(f"{level}: unread simulation line: {line}")
    if not done or len(inputs) != cycles:
        raise CheckFailure(f"{level}: the simulation ended after {len(inputs)} of {cycles} cycles")
    log(f"{level}: simulated in {time.time() - started:.1f} s")
    return inputs, outputs


def measure(inputs, outputs, chain, longest):
    """Every delay and polarity with which the pattern of one chain arrives."""
    sent = [(word >> chain) & 1 for word in inputs]
    seen = [(word >> chain) & 1 for word in outputs]
    found = []
    for delay in range(0, longest + 1):
        window = range(delay, len(sent))
        if len(window) < 64:
            break
        for inverted in (False, True):
            if all(seen[cycle] == sent[cycle - delay] ^ inverted for cycle in window):
                found.append((delay, inverted))
    return found


def check_level(level, netlists, library, bank_chains, model_files, folder, args, shift=True):
    modules = gate_netlist.read(netlists)
    if level not in modules:
        raise CheckFailure(f"no module {level} in {', '.join(netlists)}")
    for module in modules.values():
        library.add_module(module)
    module = modules[level]
    log(f"{level}: {len(module.instances)} instances in {netlists[0]}")
    chains, problems = trace_level(level, module, library, bank_chains)
    if not shift or len(chains) != PLAN[level]["chains"]:
        return chains, problems

    # Shift and compare with the trace
    design = json.load(open(os.path.join("designs", f"{level}.json")))
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + MARGIN_CYCLES
    os.makedirs(folder, exist_ok=True)
    inputs, outputs = simulate(level, netlists, model_files, module, design, folder, cycles,
                               args.threads, args.timeout)
    for index, chain in sorted(chains.items()):
        found = measure(inputs, outputs, index, cycles - 64)
        expected = (chain["length"], chain["inverted"])
        if found == [expected]:
            log(f"{level} chain {index}: the pattern arrives after {chain['length']} cycles, "
                f"{'inverted' if chain['inverted'] else 'as sent'}, as traced")
        elif not found:
            problems.append(f"{level} chain {index} delivers no shifted copy of its pattern "
                            f"(traced {chain['length']} flops)")
        else:
            shown = ", ".join(f"{delay} cycles {'inverted' if inverted else 'as sent'}" for delay, inverted in found)
            problems.append(f"{level} chain {index} delivers its pattern after {shown}; traced "
                            f"{chain['length']} flops, {'inverting' if chain['inverted'] else 'not inverting'}")
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the final netlists.")
    parser.add_argument("--bank", help="the bank's final netlist (default: sign-off's, else the flow's)")
    parser.add_argument("--top", help="the top's final netlist (default: sign-off's, else the flow's)")
    parser.add_argument("--levels", default="tapir_bank,tapir_rob")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each build and each simulation")
    args = parser.parse_args()
    levels = args.levels.split(",")
    problems = []
    try:
        library = gate_netlist.Library()
        model_files = cell_models.build(os.path.join("build", "checks", "cells"))
        for path in model_files:
            if path.endswith(".sv"):
                library.add_model(path)
            else:
                library.add_cells(path)

        # The bank is traced for the top as well, and shifted on its own
        bank = args.bank or check_inputs.netlist("tapir_bank")
        if bank is None or not os.path.isfile(bank):
            raise CheckFailure(f"no final netlist of tapir_bank ({bank or 'neither sign-off layout nor flow results'})")
        bank_chains, bank_problems = check_level("tapir_bank", [bank], library, {}, model_files,
                                                 os.path.join(args.out, "tapir_bank"), args,
                                                 shift="tapir_bank" in levels)
        problems += bank_problems

        if "tapir_rob" in levels:
            top = args.top or check_inputs.netlist("tapir_rob")
            if top is None or not os.path.isfile(top):
                raise CheckFailure(f"no final netlist of tapir_rob ({top or 'neither sign-off layout nor flow results'})")
            if len(bank_chains) != PLAN["tapir_bank"]["chains"]:
                raise CheckFailure("the bank's chains could not be traced, so the top's cannot")
            _, top_problems = check_level("tapir_rob", [top, bank], library, {"tapir_bank": bank_chains},
                                          model_files, os.path.join(args.out, "tapir_rob"), args)
            problems += top_problems
    except (CheckFailure, gate_netlist.NetlistError, RuntimeError, OSError, subprocess.SubprocessError) as failure:
        problems.append(str(failure))
    except Exception as failure:  # a crash fails the check too
        problems.append(f"crash: {type(failure).__name__}: {failure}")

    for problem in problems:
        log(f"problem: {problem}")
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print(f"CHECK FAIL scan_shift: {problems[0]}{more}", flush=True)
        return 1
    print("CHECK PASS scan_shift", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
