Runs
====

Each row is one run of a level's flow. Slack is in ps, setup at SS and
hold at FF, both with the constraints of the functional mode. Before the
clock tree the clocks are ideal, and hold has not been repaired yet.
Overflow is that of a trial global route of the placed database. Area is
that of the cells, taps and macros, with the utilization of the core. The
records beside this file describe the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - bank, 24 entries, first outline
     - detailed placement
     - -270.6
     - -616.6
     - -0.3
     - 0
     - not run
     - 4,970 um2 (51.5%)
     - Bank outline from the first synthesis
   * - bank, 24 entries, scan fixes
     - detailed placement
     - +72.3
     - 0
     - -0.4
     - 0
     - not run
     - 5,030 um2 (54.4%)
     - Bank outline from the first synthesis
   * - bank, 26 entries, 24-entry outline
     - detailed placement
     - +38.8
     - 0
     - +0.1
     - not run
     - not run
     - 5,250 um2 (56.8%)
     - Bank outline from the first synthesis
   * - bank, 26 entries, routability passes
     - detailed placement
     - +36.3
     - 0
     - +1.6
     - 0
     - not run
     - 5,258 um2 (54.1%)
     - Bank placement at 54% utilization
   * - bank, 26 entries
     - detailed placement
     - +51.6
     - 0
     - -0.4
     - 0
     - not run
     - 5,258 um2 (54.1%)
     - Bank placement at 54% utilization
   * - top, placeholder bank abstract, synthesis
     - synthesis
     - 
     - 
     - 
     - 
     - not run
     - 7,183 um2 (48,629 cells)
     - First synthesis of the top
   * - top, placeholder bank abstract
     - floorplan and power grid
     - 
     - 
     - 
     - 
     - not run
     - die 852.768 x 169.560 um
     - Top outline and bank placement
   * - top, shared bank-facing registers
     - global placement and repair
     - -293.8
     - -23,385
     - +1.3 (ideal clocks)
     - 
     - not run
     - 
     - Global placement of the top
   * - top, per-bank registers
     - global placement and repair
     - -591.2
     - -81,549
     - +2.4 (ideal clocks)
     - 
     - not run
     - 9,643 um2 (60,172 cells)
     - Global placement of the top
   * - top, per-bank registers
     - trial global route
     - -670.7
     - -297,661
     - not run
     - 302,695 (M6 200,005)
     - not run
     - 9,643 um2
     - Trial global route of the top
   * - bank, 26 entries, SRAMs on a clock-gate leaf
     - global route (stopped)
     - +2.2
     - 
     - -103.3 (hold repair stalled)
     - 0
     - not run
     - 
     - Bank clock tree, routing and first sign-off
   * - bank, 26 entries
     - GDS and sign-off
     - -13.6
     - -28.7
     - +11.9
     - 0
     - 0
     - 5,737 um2 with SRAMs (59.5%)
     - Bank clock tree, routing and first sign-off
   * - top, RTL timing changes, routed bank views
     - global placement and repair
     - -14.4
     - -14.4
     - -20.5 (ideal clocks)
     - 
     - not run
     - 50,833 cells synthesized
     - Top placement after the RTL timing changes
   * - top, 5:1 outline, placed bank's views, scan
     - global placement and repair
     - -75.7
     - -1,367
     - -31.1 (ideal clocks)
     - 
     - not run
     - 
     - Top placement with the scan chains
   * - top, 5:1 outline, routed bank's views
     - clock tree and repair
     - -1.5
     - -1.9
     - +7.2
     - 
     - not run
     - 11,074 um2 (70,887 cells)
     - Top clock tree
   * - top, 5:1 outline, routed bank's views
     - global route (stopped after 15 of 30 rounds)
     - 
     - 
     - 
     - 3,650
     - not run
     - 
     - M6 capacity over the banks in the global route
   * - bank, pins on the inner edge
     - GDS and sign-off
     - +10.1
     - 0
     - +11.8
     - 0
     - 0
     - 5,714 um2 with SRAMs (59.2%)
     - Bank with its pins on the inner edge
   * - top, bank pins on the inner edge
     - global placement and repair
     - +104.0
     - 0
     - -38.9 (ideal clocks)
     - 
     - not run
     - 50,859 cells synthesized
     - Top route on the bank with inner-edge pins
   * - top, bank pins on the inner edge
     - clock tree and repair
     - +34.1
     - 0
     - -1.5
     - 
     - not run
     - 
     - Top route on the bank with inner-edge pins
   * - top, bank pins on the inner edge
     - global route and repair
     - +16.6
     - 0
     - -1.6
     - 0
     - not run
     - 
     - M6 capacity over the banks in the global route
   * - bank, leaves of 20 within 30 um
     - sign-off (clocks and slack)
     - -24.8
     - 
     - +11.4
     - 0
     - 0
     - 
     - Bank clock tree with smaller leaf clusters
   * - bank, own clustering, rebuilt
     - full sign-off
     - +10.1
     - 0
     - +11.8
     - 0
     - 0
     - 
     - Bank clock tree with smaller leaf clusters
   * - bank, SRAM clock buffers, before the ECO
     - full sign-off
     - -6.3
     - -6.3
     - +11.8
     - 0
     - 0
     - 
     - Bank clock tree with smaller leaf clusters
   * - bank, SRAM clock buffers and SLVT ECO
     - full sign-off
     - +18.9
     - 0
     - +11.8
     - 0
     - 0
     - 
     - Bank clock tree with smaller leaf clusters
   * - top, trial on the placed bank's views, no tree
     - first detailed-route iteration
     - +100.1
     - 0
     - 
     - 0
     - 47,644
     - 
     - Top route on the bank with inner-edge pins
   * - top, SRAM-buffered bank's views, M5 straps at 5.4 um
     - global route
     - +29.1
     - 0
     - -5.7
     - 0
     - not run
     - 
     - Top route on the bank with inner-edge pins
   * - top, routed, before its hold ECO
     - sign-off in four parts
     - +20.0
     - 0
     - -10.2
     - 0
     - 0
     - 10,625 um2 of cells (65.2% with the banks)
     - Top route on the bank with inner-edge pins
   * - bank, 50 fF port loads, flow constraints with scan_en free
     - GDS and sign-off
     - +18.4
     - 0
     - +9.7
     - 0
     - 0
     - 5,734 um2 with SRAMs (59.0%)
     - Second routed top
   * - top, 30 ps hold margin, far sinks behind their leaf
     - clock tree (stopped, RSZ-0060)
     - 
     - 
     - 
     - 
     - not run
     - 
     - Second routed top
   * - top, fitted wire capacitance, 15 ps hold margin
     - global route
     - +24.0
     - 0
     - -1.7
     - 0
     - not run
     - 
     - Second routed top
   * - top, fitted wire capacitance, 15 ps hold margin
     - full sign-off
     - +9.9
     - 0
     - -1.2
     - 0
     - 0
     - 
     - Second routed top
   * - bank, slew margin, clock entry buffer
     - GDS and sign-off
     - +16.4
     - 0
     - +11.3
     - 0
     - 0
     - 5,691 um2 with SRAMs (59.0%)
     - Clock arrival across levels and the routed ECO
   * - top, bank insertion measured, bank pins in the far-sink split
     - clock tree (stopped)
     - -93.4
     - -124.5
     - -24.7
     - 
     - not run
     - 
     - Clock arrival across levels and the routed ECO
   * - top, bank insertion measured
     - global route
     - -1.1
     - -1.1
     - +13.5
     - 0
     - not run
     - 
     - Clock arrival across levels and the routed ECO
   * - top, bank insertion measured
     - full sign-off
     - +5.6
     - 0
     - +0.4
     - 0
     - 0
     - 11,265 um2 of cells (65.6% with the banks)
     - Clock arrival across levels and the routed ECO
   * - top, routed ECO
     - ECO route (stopped at 1,188 violations)
     - 
     - 
     - 
     - 
     - 1,188
     - 
     - Clock arrival across levels and the routed ECO
   * - top, bank insertion by pin edge, wide outer bank clocks (on build 879's placement)
     - clock tree
     - -11.3
     - -11.3
     - -12.8
     - not run
     - not run
     - 
     - Bank insertion against the edge at the clock pin
   * - top, bank insertion by pin edge, wide outer bank clocks (on build 879's placement)
     - global route
     - +0.2
     - 0
     - +15.0
     - 0
     - not run
     - 
     - Bank insertion against the edge at the clock pin
   * - top, routed ECO on the changed nets only
     - ECO route (stopped for memory in its first pass)
     - 
     - 
     - 
     - 
     - not reached
     - 
     - Routed ECO of the top
   * - bank, both supplies on six landing rows, SRAM bundles as pins, outputs sized at 92 fF
     - full sign-off
     - +20.5
     - 0
     - +10.3
     - 0
     - 0
     - 3,932 um2 of cells (58.6% routed)
     - Power grid with both supplies on every landing row
   * - top, fourth build: new grid, long nets sized after global route, wide outer bank clocks
     - full sign-off
     - +9.0
     - 0
     - +3.0
     - 0
     - 0
     - 11,385 um2 of cells (65.8% with the banks)
     - Fourth build of both levels
   * - bank, fifth build: strap pairs along the pin edge, output drivers for 100 ps, derated views
     - full sign-off (SIGNOFF PASS)
     - +15.9
     - 0
     - +10.1
     - 0
     - 0
     - 4,027 um2 of cells (59.6% routed with the SRAMs)
     - Fifth build of both levels
   * - top, fifth build on the derated bank views
     - full sign-off
     - +9.5
     - 0
     - -0.9
     - 0
     - 0
     - 11,263 um2 of cells (65.7% with the banks)
     - Fifth build of both levels
   * - top, routed ECO on the fifth build: LVT trunk, bank clock trim, 152 output repeaters at the region's edge
     - ECO route (three attempts, each stopped at DRT-1231)
     - +12.5 (before the route, new nets unextracted)
     - 0
     - +5.0 (before the route)
     - 
     - 751 after the third attempt's third pass
     - 
     - Routed ECO of the top
   * - top, sixth build: repeaters at the region's edge, no M2 or M3 in the channels
     - full sign-off
     - -5.6
     - -5.6
     - -1.3
     - 0
     - 0
     - 11,411 um2 of cells
     - Sixth build of the top
   * - top, seventh build: every outer bank input cut at the edge, M2 and M3 blocked in the channels for both routers
     - full sign-off
     - +7.1
     - 0
     - -2.6
     - 0
     - 11
     - 11,591 um2 of cells
     - Seventh build of the top
   * - top, eighth build, first start: 25 ps hold margin in the clock tree's section
     - clock tree (RSZ-0060 after 14,399 hold buffers, 12 minutes)
     - 
     - 
     - -30.8 (placement estimate, still short)
     - 
     - not run
     - 
     - Eighth build of the top
   * - top, eighth build: 20 ps hold margin and a hold finishing step at the global route, M5 strips at the channel edges for the detailed route
     - detailed route, stopped in its 11th pass
     - +4.8 (global route)
     - 0
     - +14.9 (global route)
     - 0
     - 78 after the 10th pass
     - 
     - Eighth build of the top
   * - bank, sixth build on the RTL of 215479c: ring of write rows, drop count register, even scan strips
     - full sign-off (SIGNOFF FAIL: routing, mutants, record)
     - +11.5
     - 0
     - +11.7
     - 0
     - 0 (router); 2 (sign-off's routing check)
     - 4,125 um2 of cells (54.8% at global placement)
     - Sixth build of the bank
   * - top, ninth build on the RTL of 215479c and the sixth bank build
     - global route's hold repair (stopped with the work)
     - +8.1 (clock tree estimate)
     - 0
     - +10.8 (clock tree estimate)
     - 0
     - not run
     - 
     - Ninth build of the top
   * - bank, sixth build with the wire correction of net8242 in its ECO
     - full sign-off (SIGNOFF PASS)
     - +11.5
     - 0
     - +11.7
     - 0
     - 0
     - 4,125 um2 of cells (54.8% at global placement)
     - Wire correction of net8242 in the bank ECO
   * - top, tenth build: the ninth build's clock tree, hold repair at 15 ps after global route
     - detailed route, stopped in its 58th pass
     - +37.1 (global route)
     - 0
     - +11.0 (global route)
     - 0
     - 11 after the 50th pass
     - 
     - Tenth build of the top
   * - top, eleventh build on the RTL of 195b18f and the signed-off sixth bank build: M4 blockage over the row channels' lowest track, route ended after 40 passes
     - full sign-off (SIGNOFF FAIL: clocks, and routing on a stale row; slack and electrical open)
     - +13.8
     - 0
     - -1.6 (shift mode at FF; functional met)
     - 0
     - 0 after the 10th pass
     - 11,651 um2 of cells
     - Eleventh build of the top
   * - bank, seventh build on the RTL of 215479c: port buffers at their pins, SLVT output drivers, area recovery, a third strap pair at the pin edge
     - full sign-off (SIGNOFF PASS)
     - +15.2
     - 0
     - +9.0
     - 0
     - 0
     - 4,085 um2 of cells (54.9% at detailed placement)
     - Seventh build of the bank
   * - top, twelfth build on the RTL of 195b18f and the seventh bank build: balance buffers by the group's spread, fitted wide-net estimate, long clock wires repeated, 0.288 um landing rows, bank input budgets in the flow
     - detailed route, stopped in its 4th pass
     - +16.1 (global route)
     - 0
     - +13.4 (global route)
     - 0
     - 10,401 after the 3rd pass
     - 
     - Twelfth build of the top
