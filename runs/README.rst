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
