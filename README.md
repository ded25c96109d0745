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

The block is not signed off. The RTL changed at 1b8ccd2 and 215479c: a drop
now takes the lines that wait at ingress, `DROPPED` counts a drop by its write
response, and a bank keeps one line a cycle over four banks at any latency in
the stated range (`runs/bench_drop_and_rate.rst`).

The bank of that RTL is signed off: the sixth bank build, with the wire
correction of its ECO at 1222c8a (`runs/bank_wire_eco.rst`), gives SIGNOFF
PASS with 28 checks passed. The top of that RTL is not routed. Its tenth build
(`runs/top_tenth_build.rst`) reached the detailed route with no overflow and
+37.1 ps setup and +11.0 ps hold on the global route's estimate. Its
detailed route was stopped in its 58th pass with 11 markers of finding U14,
since it was placed on the bank's views from before the wire correction.
The top's layout figures below, its picture above, and the flat and own
checks are still those of the seventh top build on the RTL of eb1ddab.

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

Testbench figures come from the RTL of 215479c: the bench runs at seeds 1 to 12 with the testbench of 215479c, and sign-off's function checks (a CI run) with the testbench of ddb05b5. Bank figures come from the sixth bank build with its wire correction (RTL of 215479c, commit 1222c8a, `runs/bank_sixth_build.rst` and `runs/bank_wire_eco.rst`) with `signoff run signoff/tapir_bank.toml -j 2 --record` at commit 78ce2d0: SIGNOFF PASS, 28 checks passed. Top figures come from the seventh build of the top, on the RTL of eb1ddab and the fifth bank build, made with the flow scripts of commit 59ce575 from the clock tree on (`runs/top_seventh_build.rst`), with `signoff run signoff/tapir_rob.toml -j 10 --record`: SIGNOFF FAIL, 26 checks passed, `routing` failed, `slack` and `electrical` open. Flat timing, clock arrival, budgets, landing-point drop, scan shift and the netlist four-state run come from `make checks` and `make landing-ir` on those seventh-build layouts. Figures on SRAM paths rest on the kit's typical-only SRAM views.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| sustained rate over four banks, 1,000 lines per 1,000 cycles or more | 1000 (round robin and pairs, 3,000 lines each, latencies over the whole stated range, seeds 1 to 12); 971 random over eight banks at seed 1 | bench `workload` | met |
| one bank alone, 250 lines per 1,000 cycles or more | 250 | bench `single_bank` | met |
| commit latency, 9 cycles or less, every bank | 6 on each of the eight banks, on RTL and on both levels' netlists | bench `latency`; `check_targets.py` | met |
| core clock 850 MHz at SS | bank +11.5 ps; top +7.1 ps; flat -5.8 ps at 4 endpoints into `u_bank6`'s register file | sign-off `slack`; `make flat-timing` | bank and top met; flat open |
| hold at SS and FF, both modes | bank +11.7 ps at FF; top -2.6 ps at FF at 8 endpoints in both modes; flat -2.6 ps at FF at 8 (the top's own) | sign-off `slack`; `make flat-timing` | bank met; top and flat open |
| clock arrival across levels, 30 ps from the top's mean at SS and FF | -11.5 to +28.8 ps over both corners | `check_targets.py` on flat timing | met |
| static IR drop 2% (0.5% bank, 1.5% top) | bank 0.46% VDD, 0.42% VSS; top 0.93% VDD, 0.87% VSS; both levels at each landing point 1.22% at most | sign-off `ir`; `make landing-ir` | met |
| signal slew 0.32 ns | bank 0.268 ns; top 0.347 ns at 6 pins at SS; flat 101 pins over at SS, worst 543.3 ps at an outer bank's input buffer | sign-off `electrical`; `make flat-timing` | bank met; top and flat open |
| clock slew at TT, 60 ps at most | bank 31.6 ps; top 52.9 ps | sign-off `clocks` | met |
| M6 over an inner bank, 75% | 74.4 to 75.8% at the worst cut, over at `u_bank2` and `u_bank4` | `5_1_m6_use` after global route | open |
| bank port budgets in all eight placements (inputs 25 to 450 ps, outputs 750 ps outside) | inputs up to 525.6 ps at SS | `make bank-budgets` | open |
| partition utilization 54% | 54.8% at global placement (`check_floorplan`, sixth bank build); the seventh top build's bank 54.9% placed, 59.6% routed | `make check-floorplan`; `check_targets.py` | met at placement |
| bank cells about 24,000 | 23,460 synthesized (ENTRIES = 26) | sign-off `size` | met |
| top's own cells (locked ceiling 94,000) | 46,539 logic cells (50,805 synthesized, 79,294 at the global route's last legalization) | sign-off `size` | met |
| SLVT at most 35% | bank 0.7%, top 12.0% and chip 3.7% on the seventh top build and its bank | `check_targets.py` | met |
| channels at most 10 um | 9.952 um between columns, no cell in them | `check_targets.py` | met |
| scan shift through every chain | bank 4 chains, top 17 chains | `make scan-shift` | met |
| coverage 90% of lines and branches | bank 100% and 100%; top 100% and 100% (RTL of 215479c, testbench of ddb05b5) | sign-off `coverage` | met |
| mutants: 85% of 30, 70% of 20 in control | bank 96.7% and 90%; top 90% and 95% (RTL of 215479c, testbench of ddb05b5) | sign-off `mutants` | met |

![IR drop of the bank, VDD above VSS, red at 0.5%](doc/figures/tapir_bank_ir.png)

## Closed and open

Closed:

- the specification (with the floorplan, power grid and clocking), the interface, the protocol models and the review tables in `doc/`;
- the RTL of both levels at 215479c, with every testbench run passing on it at seeds 1 to 12; the testbench passed on both levels' netlists of the RTL of eb1ddab, and has not been run on netlists of the new RTL;
- the drop of lines waiting at ingress, `DROPPED` by a drop's write response, and one line a cycle over four banks at latencies over the whole stated range (`runs/bench_drop_and_rate.rst`);
- `make sim` and `make sim-all`, which fail on a run that does not end with `BENCH PASS`, and pending rows keyed by the items they name;
- the bank of the RTL of 215479c (sixth bank build with its wire correction, 1222c8a): SIGNOFF PASS, with setup +11.5 ps, hold +11.7 ps and IR drop at 0.46%. Its one routing marker, an M4 end 1 nm short of its spacing to a VDD via landing that the router had not reported, is removed by a scripted wire edit in the bank ECO (`flow/tapir_bank/eco_wires.tcl`);

Closed on the layouts of the RTL of eb1ddab (the seventh top build on the fifth bank build):

- both levels routed to GDS with no antenna violation; drc (on the merged GDS), lvs, `ir`, `clocks` and `levels` passing at the top;
- the clock arrival of every bank within 30 ps of the top's mean at SS and FF on the flat run;
- the IR drop of both levels, with the sum at every landing point under 2% in all eight placements;
- scan shift through every chain, the netlist four-state runs, SLVT share, utilization and channels, and the hand-off views (`make views`, 33 views);
- repeaters at the top region's edge on 2,703 long bank wires, and no M2 or M3 in the channels for either router, which took the flat slew misses from 681 (fifth build) to 101 pins, flat setup from -41.2 to -5.8 ps, and met the top's setup (+7.1 ps).

Open (the sign-off items among these have their figures in `signoff/pending`):

- the top of the RTL of 215479c: its tenth build (`runs/top_tenth_build.rst`) was placed (setup +83.4 ps), given its clock tree, and globally routed with no overflow and a hold repair at 15 ps (+37.1 ps setup and +11.0 ps hold at FF on the estimate), but its detailed route was stopped in its 58th pass with 11 markers of finding U14 left. It was placed on the bank's views from before the wire correction, which differ from the signed-off views by 0.030 ps at most in 28 input constraints a corner. The top must be routed, signed off and checked again (`make signoff`) on the signed-off bank. Every other top figure and open item below is of the RTL of eb1ddab;
- the top's routing: 11 router markers on the seventh build, each a via from M4 to M5 on the row channel's lowest M4 track, 0.061 um from a south inner bank's obstruction (review finding U14); drc on the merged GDS passes. Three fixes missed: a thin M4 region adjustment that changed nothing (U16) and an M5 blockage that the router shorted, both on the eighth build, and M4 regions over the whole gcell row at each edge on the tenth, which kept the guides off that row while the detailed router still dropped to the lowest track outside its guides (11 markers of the same kind after 50 passes);
- the top's hold, -2.6 ps at FF at 8 endpoints, on a scan path where the global route's repair stopped (U13); the finishing step after the global route (`hold_finish.tcl`) took the eighth build's estimate to +14.9 ps, but no route of that build finished;
- the top's signal slew, 0.347 ns at 6 pins, each the only load of an outer bank output at the region's edge, limited by the bank's output driver and by the M6 tracks over the inner bank after three top-level attempts (U15);
- the global route's hold margin, back at 15 ps, where the repair took 22 min for 1,682 endpoints on the tenth build against over two hours at 20 ps; whether the finishing step holds hold after extraction waits for a routed top (U17);
- flat setup at SS (-5.8 ps at 4 endpoints into `u_bank6`'s register file), flat hold (-2.6 ps, the top's own) and flat slew (101 pins at SS, 81 at FF);
- the bank's port budgets, which no placement holds at its inputs (T6 to T8);
- M6 over the inner banks at 75.3% and 75.8% against the plan's 75% (U2);
- the routed ECO (`make top-eco`), which is not part of `make top` or CI and was not run on the sixth, seventh or tenth build; its scripts are those of e4c9b8e, run on the fifth build, where its route stopped three times with DRT-1231 (`runs/top_eco.rst`);
- the edge at the bank outputs (review finding T11) and the other open review findings (U1, U3, U4, U6 to U9, U11 in `doc/design_review.rst`);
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
