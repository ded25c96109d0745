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

Figures come from the fifth build of both levels, made from an empty build folder with the flow scripts of commit 22dd118 (later commits up to this README's change documents, own checks, the hand-off views and the routed ECO, which `make top` does not run, only; `runs/fifth_build.rst`). Bank figures come from `signoff run signoff/tapir_bank.toml -j 3`: SIGNOFF PASS, 29 checks passed. Top figures come from `signoff run signoff/tapir_rob.toml -j 10 --record`: SIGNOFF FAIL, 26 checks passed; `slack` failed on one hold endpoint; `clocks` failed only on its pending row, which nothing failed any more and which this commit removes (not run again alone); `electrical` open. Flat timing, clock arrival, budgets, landing-point drop, scan shift and the netlist four-state run come from `make checks` and `make landing-ir` on the same layouts; the flat slew figure comes from `make flat-timing` run again on them with the slew check of commit b227a98, which left setup and hold unchanged. Figures on SRAM paths rest on the kit's typical-only SRAM views.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| sustained rate over four banks, 1,000 lines per 1,000 cycles or more | 1000 (round robin and pairs); 949 random over eight banks | bench `workload` | met |
| one bank alone, 250 lines per 1,000 cycles or more | 250 | bench `single_bank` | met |
| commit latency, 9 cycles or less, every bank | 6 on each of the eight banks, on RTL and on both levels' netlists | bench `latency`; `check_targets.py` | met |
| core clock 850 MHz at SS | bank +15.9 ps; top +9.5 ps; flat -37.5 ps at 184 endpoints into the outer banks | sign-off `slack`; `make flat-timing` | levels met; flat open |
| hold at SS and FF, both modes | bank +10.1 ps at FF; top -0.94 ps at FF at one endpoint in both modes; flat +1.2 ps at FF in both modes | sign-off `slack`; `make flat-timing` | bank and flat met; top open |
| clock arrival across levels, 30 ps from the top's mean at SS and FF | -21.7 to +14.8 ps at SS; -4.3 to +32.4 ps at FF (`u_bank0` over) | `check_targets.py` on flat timing | open |
| static IR drop 2% (0.5% bank, 1.5% top) | bank 0.42% VDD, 0.38% VSS; top 0.71% VDD, 0.67% VSS; both levels at each landing point 1.22% at most | sign-off `ir`; `make landing-ir` | met |
| signal slew 0.32 ns | bank 0.271 ns; top 0.388 ns at 20 pins at SS; flat 681 pins over at SS, worst 872.5 ps at an outer bank's input buffer | sign-off `electrical`; `make flat-timing` | bank met; top and flat open |
| clock slew at TT, 60 ps at most | bank 24.4 ps; top 48.0 ps | sign-off `clocks` | met |
| M6 over an inner bank, 75% | 64.8 to 68.0% at the worst cut | `5_1_m6_use` after global route | met |
| bank port budgets in all eight placements (inputs 25 to 450 ps, outputs 750 ps outside) | inputs up to 568.4 ps at SS and as early as -3.9 ps at FF | `make bank-budgets` | open |
| partition utilization 54% | 54.9% placed, 59.6% routed (cells, taps and SRAMs over the core) | `check_targets.py` | met at placement |
| bank cells about 24,000 | 23,180 synthesized, 27,865 placed (ENTRIES = 26) | sign-off `size` | met |
| top's own cells (locked ceiling 94,000) | 46,539 logic cells (50,805 synthesized, 76,327 placed with buffers) | sign-off `size` | met |
| SLVT at most 35% | bank 0.7%; top 12.5%; chip 3.7% | `check_targets.py` | met |
| channels at most 10 um | 9.952 um between columns, no cell in them | `check_targets.py` | met |
| scan shift through every chain | bank 4 chains, top 17 chains | `make scan-shift` | met |
| coverage 90% of lines and branches | bank 100% and 100%; top 100% and 100% | sign-off `coverage` | met |
| mutants: 85% of 30, 70% of 20 in control | bank 90% and 90%; top 90% and 95% | sign-off `mutants` | met |

![IR drop of the bank, VDD above VSS, red at 0.5%](doc/figures/tapir_bank_ir.png)

## Closed and open

Closed on this build:

- the specification (with the floorplan, power grid and clocking), the interface, the protocol models and the review tables in `doc/`;
- the RTL of both levels, frozen at eb1ddab; the testbench with every run passing on RTL and on both levels' netlists (gatesim 22 of 22 at each level);
- the bank: SIGNOFF PASS, with its IR drop at 0.42% after two strap pairs along its pin edge;
- both levels routed to GDS with no routing or antenna violation, drc, lvs and `levels` passing at the top;
- the IR drop of both levels, with the sum at every landing point under 2% in all eight placements;
- the top's clock slew (48.0 ps against 60 ps) and M6 use over the inner banks;
- the bank's views with the 5% derates in their input checks;
- flat hold at SS and FF in both modes, scan shift through every chain, the netlist four-state runs, SLVT share, utilization and channels;
- the hand-off views (`make views`), with the top's Liberty views still without derates, and the integration guide, the port budgets and the bank placements table (`doc/integration.rst`, `doc/budgets.rst`, `doc/bank_placements.rst`) brought up to the fifth build;
- a slew check at every pin in `make flat-timing`, the bank copies' own pins included, seen to fail on its bad input in `make check-scripts-fail`.

Open, each with its figure in `signoff/pending`:

- the top's hold, -0.94 ps at one endpoint into `u_bank2`, which the routed ECO repairs (+5.0 ps before its route);
- the top's signal slew, 0.388 ns at 20 pins, at the first repeater after an outer bank's output, up to 111 um away from the pin's height;
- flat setup at SS, -37.5 ps at 184 endpoints into the outer banks, with the bank's views written at an ideal input edge;
- the outer banks' clock arrival at FF, `u_bank0` at +32.4 ps against 30 ps;
- the bank's port budgets, which no placement holds at its inputs;
- the routed ECO (`make top-eco`), which is not part of `make top`. On the fifth build it swapped the trunk's five SLVT clock buffers to LVT, trimmed the outer banks' clocks, put a repeater at the region's edge for each of 152 outer bank outputs and added 129 hold buffers, all legal in place, but each of three route attempts stopped with DRT-1231 on an untouched scan pin, in its third or fourth pass, after 813 and then 751 markers (`runs/top_eco.rst`); the route now clears every wire after the first stop, which has not been run;
- the edge at the bank outputs (review finding T11): flat timing puts 54 top pins over 0.32 ns at SS, the first load of an outer bank's output at 670.7 ps where the top's sign-off on the bank's views reads 388.7 ps;
- the edge at the bank inputs (review finding T10): the bank's views carry no slew limit on their pins, and 575 of the 1,908 outer bank inputs were over 0.32 ns on the fifth build (up to 867 ps); `make flat-timing` now checks slew at every pin, and repeaters for these inputs in the ECO left its incremental global route in its maze passes for 14 to 31 minutes before it was stopped;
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
