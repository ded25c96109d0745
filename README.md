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

The block is not signed off. The bank's seventh build gives SIGNOFF PASS
with 28 checks passed (`runs/bank_seventh_build.rst`). The top's signed-off
figures are still those of its eleventh build (`runs/top_eleventh_build.rst`),
made on the sixth bank build with the flow scripts of 3ff3759: routed with
no marker, its sign-off passes 25 checks, among them drc, lvs, IR drop and
the function checks, and meets setup, and misses clock slew at TT by
0.35 ps at one pin, hold in shift mode by 1.6 ps at 2 endpoints, and signal
slew at 6 pins at outer bank outputs (0.384 ns against 0.32 ns). The flow
at this commit mends the causes of the misses that the eleventh build
showed at the top and in the bank; its twelfth top build, on the seventh
bank build, met the M6 budget at its global route and was stopped in its
detailed route (`runs/top_twelfth_build.rst`). Each miss is
in `signoff/pending` with its cause. The picture above is of the eleventh
build.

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

Testbench figures come from the RTL and testbench of 195b18f: the bench runs
at Verilator seeds 1 to 12 (`runs/bench_skid_drop.rst`), and sign-off's
function checks of both levels. Bank figures come from the seventh bank
build (RTL of 215479c for the bank), made with `make bank THREADS=8` at
7fc04cf, with `signoff run signoff/tapir_bank.toml -j 3 --record` at
7fc04cf: SIGNOFF PASS, 28 checks passed (`runs/bank_seventh_build.rst`).
Top figures come from the eleventh top build on the sixth bank build, made
with `make top THREADS=12` at 3ff3759 (`runs/top_eleventh_build.rst`), with
`signoff run signoff/tapir_rob.toml -j 10 --record` at 62d39b5: SIGNOFF
FAIL, 25 checks passed, `clocks` failed, `slack` and `electrical` open
(and `routing`, which failed only on a pending row that this build no
longer needed, passes in a rerun). Flat timing, clock arrival, budgets,
landing-point drop, scan shift and the netlist four-state run come from
`make checks` and `make landing-ir` on the eleventh top build and the sixth
bank build. The M6 figure comes from the global route of the twelfth top
build (`make top THREADS=12` at 7fc04cf). Figures on SRAM paths rest on the
kit's typical-only SRAM views.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| sustained rate over four banks, 1,000 lines per 1,000 cycles or more | 1000 (round robin and pairs, 3,000 lines each, latencies over the whole stated range, seeds 1 to 12); 952 to 978 random over eight banks | bench `workload` | met |
| one bank alone, 250 lines per 1,000 cycles or more | 250 | bench `single_bank` | met |
| commit latency, 9 cycles or less, every bank | 6 on each of the eight banks, on RTL and on both levels' netlists | bench `latency`; `check_targets.py` | met |
| core clock 850 MHz at SS | bank +15.2 ps; top +13.8 ps (eleventh build); flat +9.0 ps (eleventh build, sixth bank) | sign-off `slack`; `make flat-timing` | met |
| hold at SS and FF, both modes | bank +9.0 ps at FF; top -1.6 ps at FF at 2 endpoints in shift mode, functional met; flat +2.9 ps at FF | sign-off `slack`; `make flat-timing` | bank and flat met; top open |
| clock arrival across levels, 30 ps from the top's mean at SS and FF | eleventh build: -11.4 to +22.1 ps at SS; +4.6 to +38.0 ps at FF, over at `u_bank0` (+30.7) and `u_bank1` (+38.0) | `check_targets.py` on flat timing | open |
| static IR drop 2% (0.5% bank, 1.5% top) | bank 0.438% VDD, 0.408% VSS; top 0.90% VDD, 0.84% VSS (eleventh build); both levels at each landing point 1.27% at most (eleventh build, sixth bank) | sign-off `ir`; `make landing-ir` | met |
| signal slew 0.32 ns | bank 0.304 ns; top 0.384 ns at 6 pins at SS (eleventh build); flat 112 pins over at SS, worst 593.4 ps at an outer bank's input buffer (eleventh build, sixth bank) | sign-off `electrical`; `make flat-timing` | bank met; top and flat open |
| clock slew at TT, 60 ps at most | bank 34.4 ps; top 60.35 ps at 1 pin (eleventh build) | sign-off `clocks` | bank met; top open |
| M6 over an inner bank, 75% | 73.4 to 74.7% at the worst cut over the four inner banks (twelfth build's global route) | `5_1_m6_use` after global route | met |
| bank port budgets in all eight placements (inputs 25 to 450 ps, outputs 750 ps outside) | inputs up to 700.2 ps at SS, 40 pins (eleventh build, sixth bank) | `make bank-budgets` | open |
| partition utilization 54% | 54.8% at global placement (`check_floorplan`); 54.9% at detailed placement and 60.2% routed, seventh bank build | `make check-floorplan`; `check_targets.py` | met |
| bank cells about 24,000 | 23,460 synthesized (ENTRIES = 26) | sign-off `size` | met |
| top's own cells (locked ceiling 94,000) | 47,195 logic cells (51,467 synthesized, 77,152 placed at the end; eleventh build) | sign-off `size` | met |
| SLVT at most 35% | bank 3.1% (seventh build); top 12.1% (eleventh build); chip 5.4% with the eleventh top and the seventh bank | `check_targets.py` | met |
| channels at most 10 um | 9.952 um between columns, no cell in them | `check_targets.py` | met |
| scan shift through every chain | bank 4 chains, top 17 chains (eleventh build, sixth bank) | `make scan-shift` | met |
| coverage 90% of lines and branches | bank 100% and 100%; top 100% and 100% | sign-off `coverage` | met |
| mutants: 85% of 30, 70% of 20 in control | bank 96.7% and 90%; top 90% and 95% | sign-off `mutants` | met |

![IR drop of the bank, VDD above VSS, red at 0.5%](doc/figures/tapir_bank_ir.png)

## Closed and open

Closed:

- the specification (with the floorplan, power grid and clocking), the interface, the protocol models and the review tables in `doc/`;
- the RTL of both levels at 195b18f. A drop discards every line of the stream that waits at ingress and counts each line by the command's write response, and four banks in round robin take one line a cycle at any latency in the stated range. Every testbench run passes at seeds 1 to 12, and sign-off's gate-level runs pass on both levels' netlists;
- `make sim` and `make sim-all`, which fail on a run that does not end with `BENCH PASS`, and pending rows keyed by the items they name;
- the bank (seventh bank build): SIGNOFF PASS, with setup +15.2 ps, hold +9.0 ps and IR drop at 0.438%, placed at 54.9% of its core, every port buffer within 20 um of its pin and every input pin at 2.86 fF or less in its views (review findings L3 to L5);
- M6 over the inner banks, 73.4 to 74.7% at the twelfth build's global route with landing rows of 0.288 um (G3, U2);
- the top's eleventh build, routed to GDS with no router marker and no antenna violation. Sign-off's drc (on the merged GDS), lvs, `ir`, `levels`, the function checks and setup pass;
- the M5 spacing markers at the south inner banks' edges (review finding U14), removed by an M4 routing blockage over the row channels' lowest track;
- the global route's hold margin of 15 ps (U17), with functional hold met at every corner on the extracted eleventh build;
- the IR drop of both levels, with the sum at every landing point under 2% in all eight placements (eleventh build on the sixth bank);
- scan shift through every chain, the netlist four-state runs, channels, and the hand-off views (`make views`, 33 views) of the eleventh build on the sixth bank.

Open (the sign-off items among these have their figures in `signoff/pending`):

- the twelfth top build, on the seventh bank build with the flow of 7fc04cf: its detailed route was stopped in its fourth pass, and its final report, sign-off and the project's own checks were not run; until they are, every top figure above but M6 is the eleventh build's;
- the top's clock slew at TT, 60.35 ps at one register clock pin on the eleventh build; the balance now stands a group's buffer at the middle of its registers, with a BUFx12 where they spread (L1), not yet signed off;
- the top's hold in shift mode, -1.6 ps at FF at 2 endpoints from `scan_in[5]` to `u_bank2/scan_in[2]` on the eleventh build (U13);
- the top's signal slew, 0.384 ns at 6 pins at outer bank outputs on the eleventh build; the seventh bank build puts the output drivers at their pins (U15, L3), not yet signed off at the top;
- flat slew (112 pins at SS on the eleventh build, 95 of them outer bank input buffers inside the sixth bank build, whose input buffers now stand at the pins);
- the clock arrival of the outer banks at FF, +30.7 and +38.0 ps on the eleventh build; the wide nets' estimate is now fitted to the extraction and the tree's long wires repeated (L2), not yet measured on an extracted top;
- the bank's port budgets (T6 to T8): the flow now holds each bank input to 450 ps (T7), not yet measured on a routed top;
- the routed ECO (`make top-eco`), which is not part of `make top` or CI and was not run on the sixth, seventh or eleventh build; its scripts are those of e4c9b8e, run on the fifth build, where its route stopped three times with DRT-1231 (`runs/top_eco.rst`). The bank's wire correction (`flow/tapir_bank/eco_wires.tcl`) belongs to the sixth bank build and runs at 19016ca (`make bank`); the flow runs it only where `BANK_ECO_WIRES` names it;
- the edge at the bank outputs (review finding T11) and the other open review findings (U1, U3, U4, U6 to U9, U11, U16 in `doc/design_review.rst`);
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
