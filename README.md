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

![Routed top level with the eight banks](doc/figures/tapir_rob_route.png)

The block is not signed off. Both levels are routed to GDS with no routing
violation, and the open items are listed below and in `signoff/pending`.

## Test command

```
bash .ci/run
```

It runs sign-off's lock, design, bench, coverage and mutant checks on both
levels, the four-state reset check and its fault case, the bank's flow
through global placement with its floorplan gate, the top's synthesis and
sign-off's early checks of both levels, and ends with `ci: N passed, N failed`.

`make signoff` builds both levels from a clean checkout to GDS, runs the
full sign-off of each, the project's own checks (`make checks`) and the
hand-off views (`make views`). `make check-scripts-fail` and
`make check-views-fail` show each own check failing on a bad input.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed) | the project's sign-off; only `SIGNOFF PASS` is signed off |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7) | synthesis to layout |
| OpenSTA (`sta`) | flat timing across both levels |
| Yosys with `read_slang` | synthesis |
| Verilator | the testbench and the scan shift run |
| Icarus Verilog | the four-state reset checks |
| rumur (Debian package) | the protocol models (`make model`, outside CI) |
| KLayout | layout pictures and GDS |

## Targets

Figures come from the fourth build of both levels, made at commit 6266f9c (the flow scripts of this README's commit, which adds records, pending rows and documents only) from an empty stage set for every bank and top stage (`runs/power_grid.rst`, `runs/fourth_build.rst`). Bank figures come from `signoff run signoff/tapir_bank.toml -j 3`: SIGNOFF OPEN, 28 checks passed, `ir` open. Top figures come from `signoff run signoff/tapir_rob.toml -j 10 --record`: SIGNOFF FAIL, 24 checks passed; `ir` and `slack` failed only on their pending rows, which nothing failed any more and which this commit removes (not run again alone); `clocks` failed on one pin and is now pending; `electrical` and `levels` open. Flat timing, clock arrival, budgets, scan shift and the netlist four-state run come from `make checks` on the same layouts. Figures on SRAM paths rest on the kit's typical-only SRAM views.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| sustained rate over four banks, 1,000 lines per 1,000 cycles or more | 1000 (round robin and pairs); 949 random over eight banks | bench `workload` | met |
| one bank alone, 250 lines per 1,000 cycles or more | 250 | bench `single_bank` | met |
| commit latency, 9 cycles or less, every bank | 6 on each of the eight banks, on RTL and on both levels' netlists | bench `latency`; `check_targets.py` | met |
| core clock 850 MHz at SS | bank +20.5 ps; top +9.0 ps; flat -43.7 ps at 34 endpoints into `u_bank1` and `u_bank7` | sign-off `slack`; `make flat-timing` | levels met; flat open |
| hold at SS and FF, both modes | bank +10.3 ps at FF; top +3.0 ps at FF in both modes; flat +1.6 ps at FF in both modes | sign-off `slack`; `make flat-timing` | met |
| clock arrival across levels, 30 ps from the top's mean at SS and FF | every bank within: -26.5 to +18.3 ps at SS, -5.7 to +23.9 ps at FF | `check_targets.py` on flat timing | met |
| static IR drop 2% (0.5% bank, 1.5% top) | bank 0.82% VDD, 0.70% VSS; top 0.74% VDD, 0.68% VSS; the sum at each landing point not yet worked out on the new grid (`make landing-ir` needs both levels' sign-off IR runs of one build) | sign-off `ir`; `make landing-ir` | bank open; top met |
| signal slew 0.32 ns | bank 0.299 ns, no pin over; top 0.525 ns at 37 pins at SS | sign-off `electrical` | bank met; top open |
| clock slew at TT, 60 ps at most | bank 24.4 ps; top 72.8 ps at 1 of 14,485 pins | sign-off `clocks` | bank met; top open |
| M6 over an inner bank, 75% | 66.4 to 67.8% at the worst cut | `5_1_m6_use` after global route | met |
| bank port budgets in all eight placements (inputs 25 to 450 ps, outputs 750 ps outside) | outputs 306 to 730 ps; inputs up to 624.1 ps at SS and as early as 9.1 ps at FF | `make bank-budgets` | open |
| partition utilization 54% | 54.2% placed, 58.6% routed | `check_targets.py` | met at placement |
| bank cells about 24,000 | 23,180 synthesized, 27,465 placed (ENTRIES = 26) | sign-off `size` | met |
| top's own cells (locked ceiling 94,000) | 46,539 logic cells (50,805 synthesized, 75,845 placed with buffers) | sign-off `size` | met |
| SLVT at most 35% | bank 1.6%; top 12.6%; chip 4.4% | `check_targets.py` | met |
| channels at most 10 um | 9.952 um between columns | `check_targets.py` | met |
| scan shift through every chain | bank 4 chains, top 17 chains | `make scan-shift` | met |
| coverage 90% of lines and branches | bank 100% and 100%; top 100% and 100% | sign-off `coverage` | met |
| mutants: 85% of 30, 70% of 20 in control | bank 90% and 90%; top 90% and 95% | sign-off `mutants` | met |

## Closed and open

Closed on this build:

- the specification (with the floorplan, power grid and clocking), the interface, the protocol models and the review tables in `doc/`, with the later review of the grid, the clock rule and the flat-timing repair;
- the RTL of both levels, frozen at eb1ddab; the testbench with every run passing on RTL and on both levels' netlists (gatesim 22 of 22 at each level);
- both levels routed to GDS with no routing or antenna violation, the top's GDS with the eight banks merged, drc and lvs passing at both levels;
- setup and hold at both levels in both modes; flat hold at SS and FF in both modes; the clock arrival of every bank within 30 ps of the top's mean at SS and FF;
- the top's IR drop (0.74% and 0.68%) and M6 use over the inner banks (67.8% at worst against 75%);
- scan shift through every chain, the netlist four-state runs, SLVT share, utilization and channels;
- the hand-off views (`make views`), the pin tables and the integration guide in draft (their figures are those of build 879 and have not been renewed).

Open, each with its figure in `signoff/pending`:

- the bank's IR drop, 0.82% and 0.70% against 0.5%, at the pin edge east of the last strap pair;
- the top's signal slew, 0.525 ns at 37 pins, at far-end repeaters on outer banks' outputs;
- the top's clock slew, 72.8 ps at one pin;
- flat setup at SS, -43.7 ps at 34 endpoints into the outer banks, with the bank's views carrying no OCV derate;
- the bank's port budgets, which no placement holds at its inputs;
- the landing-point sum of both levels' drops, not yet worked out on the new grid's sign-off IR runs;
- the top's `levels` check, open while the bank's `ir` is open;
- the routed ECO (`make top-eco`), whose route of the changed nets has not yet finished on any top (`runs/top_eco.rst`), so it is not part of `make top`;
- release 1.0, which waits for these.

## Documents

| Where | Content |
|---|---|
| `doc/spec.rst` | specification and plan: function, interfaces, floorplan, power grid, clocking, sizes and margins |
| `doc/interface.rst`, `doc/pins.rst` | ports, protocols and the pin order of both edges |
| `doc/integration.rst`, `doc/budgets.rst` | integration guide and the bank's port budgets |
| `doc/design_review.rst` | the plan reviews and the test or run that covers each finding |
| `doc/models.rst` | the protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
| `signoff/` | sign-off configurations, locked limits and the pending list |
