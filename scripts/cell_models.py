# Simulation models of the ASAP7 cells

# read_liberty leaves out the clock gates, whose output the Liberty gives by
# a state table, so each gets the latch model below unless models/ has one.

import os
import re
import subprocess

import check_inputs

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def log(message):
    print(f"cell_models: {message}", flush=True)


def build(folder, project_models="models"):
    """Return the model files: the cells, the clock gates and the SRAMs."""
    os.makedirs(folder, exist_ok=True)
    cells = os.path.join(folder, "cells.v")
    gates = os.path.join(folder, "clock_gates.v")
    libraries = check_inputs.cell_libraries("TT")
    missing = [path for path in libraries if not os.path.isfile(path)]
    if missing:
        raise RuntimeError(f"missing Liberty file {missing[0]}")

    # Map the Liberty functions to Verilog
    if not os.path.isfile(cells) or not os.path.isfile(gates):
        log(f"writing {cells} from {len(libraries)} Liberty files")
        script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
        result = subprocess.run(["yosys", "-p", f"{script} write_verilog -noattr {cells}"],
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0:
            raise RuntimeError(f"yosys failed: {result.stderr.strip()[-400:]}")
        ignored = sorted(set(re.findall(r"Ignoring cell (\S+) with missing function", result.stdout)))
        others = [name for name in ignored if not name.startswith("ICG")]
        if others:
            raise RuntimeError(f"read_liberty left out {', '.join(others)}, which have no model")

        # Write a latch-based model of each clock gate the project has none of
        own = {os.path.splitext(name)[0] for name in os.listdir(project_models)}
        with open(gates, "w") as handle:
            handle.write("// Clock gate models, written by scripts/cell_models.py\n\n")
            for name in ignored:
                if name not in own:
                    handle.write(ICG_MODEL.format(name=name) + "\n")
        log(f"{len(ignored)} clock gates modelled, {len(set(ignored) & own)} of them by the project's own models")
    files = [cells, gates]
    files += sorted(os.path.join(project_models, name) for name in os.listdir(project_models) if name.endswith(".sv"))
    return files
