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

![Routed bank partition](doc/figures/tapir_bank_route.png)

## Test command

```
bash .ci/run
```

It runs sign-off's lock, design, bench, coverage and mutant checks on both
levels, the four-state reset check and its fault case, the bank's flow
through global placement with its constraint and floorplan gates, the top's
synthesis, and sign-off's early checks of both levels. It ends with a line
`ci: N passed, N failed`.

`make signoff` builds both levels from a clean checkout to GDS, runs the
full sign-off of each and the project's own checks (`make checks`: flat
timing, scan shift, the netlist four-state run and the targets that
sign-off does not measure). `make check-scripts-fail` shows each own check
failing on a bad input.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed) | the project's sign-off; only `SIGNOFF PASS` is signed off |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7) | synthesis to layout |
| OpenSTA (`sta`) | flat timing across both levels (`make flat-timing`) |
| Yosys with `read_slang` | synthesis |
| Verilator | the testbench (`make sim`, `make sim-all`) and the scan shift run |
| Icarus Verilog | the four-state reset checks (`make xcheck`, `make xcheck-netlist`) |
| rumur (Debian package) | the protocol models (`make model`, outside CI) |
| KLayout | layout pictures and GDS |

## Targets against results

Bank figures come from the full sign-off run of the routed bank at commit
d4aa4dd (`runs/bank_route.rst`, `runs/signoff.csv`). Testbench, coverage
and mutant figures of the top come from a CI dry run of `.ci/run` at commit
446ce9b, which has the top's timing changes, and the top's timing from its
placement run with those changes (`runs/top_rtl_timing.rst`). Figures on SRAM paths rest on the kit's typical-only
SRAM views and are estimates. Nothing is signed off yet.

| Target (the specification's) | Measured | Where | State |
|---|---|---|---|
| sustained rate over four banks, 1,000 lines per 1,000 cycles or more | 1000 (round robin and pairs); 949 random over eight banks | bench `workload` | met |
| one bank alone, 250 lines per 1,000 cycles or more | 250 | bench `single_bank` | met |
| commit latency, 9 cycles or less, every bank | 6 on each of the eight banks | bench `latency`, `make check-targets` | met on RTL and on the bank's netlists |
| core clock 850 MHz at SS, 0.63 V, 100 C | bank routed: -13.6 ps on 5 endpoints; top placed: -14.4 ps on 1 endpoint (ideal clock) | sign-off `slack`; top placement | open |
| hold at FF | bank routed: +11.9 ps | sign-off `slack` | bank met; top not routed |
| partition utilization 54% | 54.1% placed; 59.5% routed, after 4,648 hold buffers | `make check-targets` | met at placement |
| bank cells about 24,000 | 23,051 synthesized, 28,494 routed (ENTRIES = 26) | sign-off `size` | met |
| top's own cells about 16,000 (ceiling 32,000) | 50,833 synthesized with the timing changes | top synthesis | over the estimate; see Status |
| SLVT at most 35% of cells | bank 0.3%; top 9.4% placed | `make check-targets` | met so far |
| channels at most 10 um | 9.960 and 9.912 um between columns, 9.720 um between rows | `make check-targets` | met at placement |
| static IR drop 2% (0.5% bank, 1.5% top) | bank 36.7% on VDD at the register file, fed at the top's landing points; 1.1% average | sign-off `ir` | open |
| flat timing at SS and FF on extracted parasitics | script ready, top not routed | `make flat-timing` | open |
| scan shift through every chain | bank: 4 chains of 1117, 1117, 1117, 1116 pass; top placed: 17 chains stitched | `make scan-shift` | bank met; top final open |
| coverage 90% of lines and branches | bank 100% and 98.9%; top 100% and 100% | sign-off `coverage` | met |
| mutants: 85% of 30, 70% of 20 in control | bank 90% and 85%; top 80% and 90% | sign-off `mutants` | top open |

## Status

RTL freeze: the bank RTL is frozen at the routed layout (commit a818e1e,
`ENTRIES` = 26). The top RTL takes its last timing changes in this pass
(registered free-entry offers, staged waiting-line selects, per-side copies
of the bank-facing registers and resets); its freeze waits for a routed
top.

The outline: the bank is 130.344 x 80.184 um, sized for 54% utilization of
the placed bank (`runs/bank_outline.rst`, `runs/bank_placement.rst`). The
die follows from the floorplan rules (a 5:1 strip, two rows of two bank
columns on each side, channels of at most 10 um, the top region over the
middle third), derived in `runs/top_strip_outline.rst`.

Closed:

- the specification, the interface, the protocol models and the review
  table in `doc/`;
- the RTL of every unit at full size; the testbench with its reference
  model, all runs passing on RTL and on the bank's synthesized and final
  netlists;
- the bank from synthesis to GDS: clock tree with the SRAMs on the register
  tree, routing with no violation and no antenna violation, GDS, views for
  the top at the typical, slow and fast corners, each written in a session
  of its own from constraints without drivers;
- the bank's full sign-off run: 23 checks pass, among them gatesim, equiv,
  routing, drc, lvs, crossings, clocks, electrical, coverage and mutants;
- the project's own checks, each seen to fail on a bad input;
- coverage in CI on both levels.

Open (each stands in `signoff/pending` or below):

- bank setup: -13.6 ps at SS on 5 endpoints from `xrsp_entry`; the
  scripted timing ECO (`make bank-eco`) fixes it on the flow's estimate,
  but its incremental detailed route did not converge;
- bank IR drop: 36.7% on VDD at the register file with the bank fed only at
  the top's landing rows; the SRAMs need denser M5 straps and the top
  closer landing rows;
- bank `rtl` check: synthesis names the 26 x 26 dependency matrix as two
  words, so 31 register names do not line up with the RTL's rows; equiv
  passes;
- the top: its flow has reached the clock tree; routing, GDS, the full
  sign-off, flat timing, the top's scan shift on its final netlist and its
  IR drop have not been run;
- the top's mutant score is 80% against the bar of 85%;
- the top's own cell count (50,833) is three times the estimate of 16,000
  and above the limits' planned size of 32,000 cells, because of the AW and
  W queue, the waiting lines and the per-bank registers that the plan's
  review added; sign-off's size check has not been run on it;
- the bank's detailed routing took 1 hour 45 minutes on 8 threads, most of
  it on M2; the next full run should move demand to M4 and M5 by layer
  adjustments.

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
