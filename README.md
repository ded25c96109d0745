# Tapir-ROB

Tapir-ROB is the posted-write reorder buffer behind one x16 host-link port of
a training accelerator. It takes full 64-byte lines from the link controller
at one line a cycle, translates each line's address through the address
translation unit, and writes the lines to the memory fabric over AXI4 as soon
as the ordering rules allow: a line waits for its own translation and those of
the older lines of its stream, and for the B response of every older line to
the same address. It is built in ASAP7 at 850 MHz from one bank partition,
`tapir_bank`, hardened once and placed eight times around the top level,
`tapir_rob`.

![Placed bank partition](doc/figures/tapir_bank_place.png)

## Test command

```
bash .ci/run
```

It runs sign-off's lock, design, bench and mutant checks on both levels, the
four-state reset check, the bank's flow through global placement with its
constraint and floorplan gates, the top's synthesis, and sign-off's early
checks of both levels. It ends with a line `ci: N passed, N failed`.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed) | the project's sign-off; only `SIGNOFF PASS` is signed off |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7) | synthesis to layout |
| Yosys with `read_slang` | synthesis |
| Verilator | the testbench (`make sim`, `make sim-all`) |
| Icarus Verilog | the four-state reset check (`make xcheck`) |
| rumur (Debian package) | the protocol models (`make model`, outside CI) |
| KLayout | layout pictures and GDS |

## Targets against results

Figures come from commits 9f2ff36 and 4d9d1bd (testbench and mutants, two
CI dry runs of .ci/run, with equal figures) and from the flow runs recorded in `runs/` ("Bank placement at 54%
utilization", "Global placement of the top", "Trial global route of the
top"). Figures on SRAM paths rest on the kit's typical-only SRAM views and
are estimates. Nothing is signed off yet.

| Target (the specification's) | Measured | Where | State |
|---|---|---|---|
| sustained rate over four banks, 1,000 lines per 1,000 cycles or more | 1000 (round robin and pairs); 949 random over eight banks, which is not a spread pattern | bench `workload` | met |
| one bank alone, 250 lines per 1,000 cycles or more | 250 | bench `single_bank` | met |
| commit latency, 9 cycles or less, every bank | 6 | bench `latency` | met |
| core clock 850 MHz at SS, 0.63 V, 100 C | bank placed: +51.6 ps setup (ideal clock); top at global placement: -591 ps | runs records | bank met at placement; top open |
| hold at FF | bank placed: -0.4 ps before the clock tree and hold repair | runs records | not run after the clock tree |
| partition utilization 54% | 54.1% | `make check-floorplan` | met at placement |
| bank cells about 24,000 | 23,055 synthesized, 24,404 placed (ENTRIES = 26) | `runs/bank_outline.rst` | |
| top's own cells about 16,000 (ceiling 32,000) | 44,766 synthesized before the per-bank register copies, 48,597 after | `runs/top_synthesis.rst` | over the estimate; see Status |
| SLVT at most 35% of cells | bank 0%; top 11.3% after synthesis | runs records | met so far |
| channels at most 10 um | 9.952 um nominal (one M5 track under 10 um) | `runs/top_outline.rst` | met |
| M6 over a bank within 65% (plan) | 58.7% worst edge | `scripts/report_m6_use.tcl` | met in the trial route |
| static IR drop 2% (0.5% bank, 1.5% top) | not run | | open |
| flat timing at SS and FF on extracted parasitics | not run | | open |
| mutants: 85% of 30, 70% of 20 in control | bank: pass; top: 24 of 30 (80%) | sign-off `mutants` | top open |


## Status

RTL freeze has not been declared. The design is at its trial netlist: the
full RTL of both levels, the testbench with its reference model and eleven
runs, two protocol models, the constraints of both levels and modes, and the
flows through placement.

Closed:

- the specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  the protocol models (`doc/models.rst`) and the review table
  (`doc/design_review.rst`), with the second review's four cases;
- the RTL of every unit at full size, with `ENTRIES` = 26, the smallest
  size nearest 24,000 placed cells that sustains the single-bank rate at the
  stated latencies;
- the testbench: every run passes, with the figures above;
- the bank placed at 54.1% with setup met at SS (ideal clock);
- CI: sign-off's lock, design, bench and mutant checks on both levels, the
  four-state reset check and its fault case, the bank flow through global
  placement with its gates, the floorplan check, the top's synthesis, and
  sign-off's early checks on both levels.

Open (each stands in `signoff/pending` or below):

- the top's mutant score is 80% against the bar of 85%; survivors need
  better tests;
- the top misses setup by 591 ps at global placement (placeholder bank
  abstract, per-bank register copies in). The worst paths take the banks'
  `free0_entry` and `free1_entry` unregistered into about ten levels of
  allocation logic after a 187 ps wire; next come the waiting-line selects
  that fan out to 119 loads across the top region, and `broadcast_valid`,
  which still has one copy for both sides. These need RTL changes: register
  the offered entries on arrival, stage the bus selects, and copy the
  broadcast valid per side;
- the top floorplan uses a placeholder bank abstract of 137.16 x 79.92 um.
  With the placed bank's 130.344 x 80.184 um the die would be 811.890 x
  170.100 um, only 4.77:1, so the bank outline must be settled against both
  the 5:1 strip and the 54% utilization before RTL freeze;
- the top's scan chains are not stitched: the shared stitch script needs
  per-clock chains, chains that start at a bank's scan output, and must
  never remove a macro;
- the top's sign-off configuration names bank views under
  `build/tapir_bank/views`, which the bank flow does not write yet, and needs
  a typical view of the bank;
- the trial top global route overflows over the inner banks (the router
  takes only three M6 tracks a gcell as free there); the cause is not found;
- the top's own cell count (about 48,600 with buffers) is three times the
  estimate of 16,000 and above the planned size of 32,000 cells in the
  limits, because of the datapath that the plan's review added (the AW and W
  queue, the waiting lines, the per-bank registers); sign-off's size check,
  which allows 1.5 times the planned size without buffers, has not been run;
- 184 of the bank's 476 inputs pass through logic before a register, which
  the plan's budget does not expect; it meets timing at placement with 51.6 ps
  to spare;
- two counterexample cases of the protocol models (`model_reset_presented_write`,
  `model_reset_twice_late_response`) need case commands that the testbench
  does not have yet (`stall`, `core_reset nowait`), so they are not run;
- clock trees, routing, GDS, IR drop, flat timing, the scan-shift simulation
  and the full sign-off of both levels have not been run.


## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | behavioural models of the SRAM macros and the ICG cell |
| `tb/` | the testbench `tapir_rob_tb` and its reference model |
| `tests/cases/` | directed cases for the `ordering` run, from the protocol models among others |
| `tests/xcheck/` | the four-state reset check |
| `murphi/` | the protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, models, design review |
| `runs/` | the table of runs and a record of each run that decided something |
