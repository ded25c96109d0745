Wire correction of net8242 in the bank ECO
==========================================

The sixth bank build (``runs/bank_sixth_build.rst``) left one routing
marker at sign-off, an M4 spacing and end-of-line keep-out marker between
VDD and ``net8242`` at 40.504 54.285 um. The net runs from ``wire8243``, the
BUFx12f on input ``xreq_credit``, to ``input458``. The bank ECO now
corrects that wire in ``flow/tapir_bank/eco_wires.tcl``, on the routed
database of the sixth build.

Cause
-----

The VDD shape is the M4 landing of the VIA45 stack where the M5 strap at
x 40.392 to 40.512 um crosses the M2 rail at y 54.27 um. The landing spans
40.400 to 40.504 um by 54.258 to 54.282 um and is off the M4 grid, 6 nm
below the track at y 54.300 um. The router brought ``net8242`` west on that
track from an M3 jog at x 41.157 um to an M3 drop at x 40.581 um, and added
two patches that carry the wire's west end from 40.561 to 40.503 um. That
end then overlaps the landing by 1 nm in x at a spacing of 6 nm, where M4
needs 24 nm. The GDS holds the same shapes.

The patches were not idle. With both removed, the router's checker reports
a corner spacing marker against the end of ``net3918`` one track above,
which stops at x 40.529 um. With only the outer one removed, the end at
40.528 um breaks corner spacing and the end-of-line keep-out to the VDD
landing. No end on the y 54.300 um track clears both shapes, so the marker
is one of topology, and the 1 nm is not a margin that a shorter patch
could recover.

The router's own tally at its last pass was 0, but its checker finds both
markers on the written database without sign-off's DEF round trip::

   drt::check_drc -box {38000 52000 43000 57000} on 6_final.odb
   violation type: Metal Spacing    srcs: net:VDD net:net8242
       bbox = (40.5030, 54.2820) - (40.5040, 54.2880) on Layer M4
   violation type: Lef58EolKeepOut  srcs: net:VDD net:net8242

So the router's last pass did not judge the patches as they were written.
Which step of the router adds or moves them after that pass was not traced.

Fix
---

Routing the net again from its guides makes the router revisit the whole
bank, and that route stopped at DRT-1231 before. The ECO instead rewrites
the jog with a scripted wire edit. ``eco_wires.tcl`` removes the M4 run at y 54.300 um with
its two patches, the M3 drops at x 40.581 and 41.157 um, the M2 at
y 54.189 um and their vias. It then drops from the M4 at y 54.204 um at
x 41.157 um to the free M2 track at y 54.153 um, runs west to x 40.077 um
and joins the net's own M3 there. The new M3 reaches down to y 54.126 um,
so that it runs beside the via landing of ``u_match/_04406_`` at
x 41.121 um instead of meeting its corner. The step stops when a removed
shape is not found exactly once, and when the router's checker finds any
marker within 3 um of the edit. ``mk/bank.mk`` hashes the script into the
ECO stage.

The ECO was run with ``make bank THREADS=3`` (4 minutes for the ECO, the
final report, the GDS and the three views)::

   bank eco: 12 cells swapped to SLVT
   bank wires: net8242 has 132 paths
   bank wires: net8242 jog moved to M2 at y 54.153 um, 11 paths out, 5 in
   bank wires: 0 routing violations around the edit

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth build
     - With the correction
   * - Sign-off routing rules
     - 2 markers (one segment)
     - 0
   * - Opens and shorts
     - 0 and 0
     - 0 and 0
   * - Vias of signal nets
     - 315,134
     - 315,132
   * - Kit deck on a 10.5 um clip at the edit, M4.S.1 and M4.S.5
     - 2 and 114
     - 0 and 110
   * - ECO setup and hold, flow extraction
     - +10.11 ps and +9.89 ps
     - +10.11 ps and +9.89 ps
   * - Sign-off setup at SS and hold at FF
     - +11.5 ps and +11.7 ps
     - +11.5 ps and +11.7 ps
   * - Largest change in the views
     -
     - 0.030 ps (``xreq_credit`` setup and hold)

The LEF and the clock files of the views are unchanged. In the Liberty
views, 26 to 28 values moved at each corner, all of them setup and hold
constraints of inputs. The largest are those of ``xreq_credit``, and the
next are below 0.009 ps (``xrsp_entry[0]``, ``xrsp_line[34]`` and
``alloc_line[34]``).

Sign-off
--------

Sign-off was first run for ``routing``, ``drc``, ``lvs``, ``parasitics``
and ``slack`` alone, each with its own ``--out`` folder and ``-j 3``, and
all passed once the pending row of the marker was taken out. Sign-off's
``drc`` samples 36 windows of the bank and none of them covers the edit,
so the kit's deck was also run on the 10.5 um clip above. Then the whole
sign-off, ``signoff run signoff/tapir_bank.toml -j 3 --record``::

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tapir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures are those of the sixth build (setup +11.459 ps,
hold +11.657 ps), so ``runs/signoff.csv`` is unchanged. A comment of
``eco.tcl`` was reworded after this run, which redid the ECO stage: its
database and the three views came out byte for byte the same, and only
the GDS's date changed. Sign-off was run again on that build at commit
78ce2d0, ``signoff run signoff/tapir_bank.toml -j 2 --record``, with the
same result::

   PASS  routing      6 of 6 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 2247 s
   SIGNOFF PASS tapir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not run
-------

The top was not built on these views. Its tenth build was placed on the
views of the sixth bank build before the edit, which differ from these in
26 to 28 input constraints a corner, by 0.030 ps at most.
