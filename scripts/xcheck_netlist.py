#!/usr/bin/env python3
# Four-state reset check of the final netlists

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402
import check_inputs  # noqa: E402

BENCHES = {
    "tapir_bank": ("tests/checks/tapir_bank_xcheck_tb.sv", "tapir_bank_xcheck_tb"),
    "tapir_rob": ("tests/xcheck/tapir_rob_xcheck_tb.sv", "tapir_rob_xcheck_tb"),
}


class CheckFailure(Exception):
    pass


def log(message):
    print(f"xcheck_netlist: {message}", flush=True)


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+\\?(\S+?)\s*[(#;]", open(path).read(), re.MULTILINE))


def run(level, sources, folder, timeout):
    bench, top = BENCHES[level]
    os.makedirs(folder, exist_ok=True)
    program = os.path.join(folder, "xcheck.vvp")
    log(f"{level}: compiling {len(sources)} files in Icarus, log in {folder}/compile.log")
    started = time.time()
    with open(os.path.join(folder, "compile.log"), "w") as handle:
        try:
            result = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", top] + sources + [bench],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"{level}: compiling took over {timeout} s")
    if result.returncode != 0:
        tail = open(os.path.join(folder, "compile.log")).read().strip().splitlines()[-3:]
        raise CheckFailure(f"{level}: Icarus could not compile: {' | '.join(tail)}")
    log(f"{level}: compiled in {time.time() - started:.0f} s; simulating")
    started = time.time()
    verdict = None
    unread = []
    with open(os.path.join(folder, "simulation.log"), "w") as handle:
        process = subprocess.Popen(["timeout", str(timeout), "vvp", "-n", program], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                handle.write(line)
                line = line.rstrip("\n")
                if line.startswith("xcheck: "):
                    log(f"{level}: {line[8:]}")
                elif re.fullmatch(r"XCHECK (PASS|FAIL \d+)", line):
                    verdict = line
                elif re.search(r"\$finish called at", line) or not line.strip():
                    continue
                else:
                    unread.append(line)
        finally:
            process.wait()
    if process.returncode == 124:
        raise CheckFailure(f"{level}: the simulation took over {timeout} s")
    if process.returncode != 0:
        raise CheckFailure(f"{level}: vvp stopped with status {process.returncode}")
    if unread:
        raise CheckFailure(f"{level}: unread simulation line: {unread[0]}" +
                           (f" (and {len(unread) - 1} more)" if len(unread) > 1 else ""))
    if verdict is None:
        raise CheckFailure(f"{level}: the testbench gave no verdict")
    log(f"{level}: simulated in {time.time() - started:.0f} s: {verdict}")
    if verdict != "XCHECK PASS":
        raise CheckFailure(f"{level}: {verdict.split(' ', 2)[2]} unknown control outputs or missed steps "
                           f"(see {folder}/simulation.log)")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the final netlists in Icarus.")
    parser.add_argument("--bank", help="the bank's final netlist (default: sign-off's, else the flow's)")
    parser.add_argument("--top", action="store_true", help="also run the top's RTL with the bank netlist")
    parser.add_argument("--out", default="build/checks/xcheck_netlist")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    problems = []
    try:
        bank = args.bank or check_inputs.netlist("tapir_bank")
        if bank is None or not os.path.isfile(bank):
            raise CheckFailure(f"no final netlist of tapir_bank ({bank or 'neither sign-off layout nor flow results'})")
        log(f"tapir_bank netlist {bank}")
        models = cell_models.build(os.path.join("build", "checks", "cells"))
        run("tapir_bank", models + [bank], os.path.join(args.out, "tapir_bank"), args.timeout)

        if args.top:
            # The top's RTL, less the files of modules that the netlist defines
            netlist_modules = defined_modules(bank)
            rtl = json.load(open("designs/tapir_rob.json"))["files"]
            kept = [path for path in rtl if not defined_modules(path) & netlist_modules]
            log(f"tapir_rob: the RTL with the bank netlist in place of {len(rtl) - len(kept)} RTL file")
            run("tapir_rob", models + [bank] + kept, os.path.join(args.out, "tapir_rob"), args.timeout)
    except (CheckFailure, RuntimeError, OSError, subprocess.SubprocessError) as failure:
        problems.append(str(failure))
    except Exception as failure:  # a crash fails the check too
        problems.append(f"crash: {type(failure).__name__}: {failure}")

    for problem in problems:
        log(f"problem: {problem}")
    if problems:
        print(f"CHECK FAIL xcheck_netlist: {problems[0]}", flush=True)
        return 1
    print("CHECK PASS xcheck_netlist", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
