.. ==========================================================================
.. 037-short-edge-rules.rst : release 1.4 from a clean checkout
.. ==========================================================================

========================================================
Run 037: release 1.4, the design manual's M1 to M3 rules
========================================================

1. Why
======

The GDS of commit 141ba1b held a V0 cut at (204.084, 39.816) um in the
lane that breaks V0.M1.AUX.3: the router had laid an M1 wire across an
OAI321xp33's horizontal pin arm between two access vias, so that the M1
over the cut was wider than the cut both ways. The sign-off deck reads
only a sample of the windows of a die this large (36 of the lane's 138),
and that window was not in its sample. Its M1 to M3 spacing rules also
let gaps at short edges pass, because they drop every marker that
touches an edge of the wrong length class.

``flow/layout_rules.py`` (commit 2a5fb64) measures V0.M1.AUX.3 and the
design manual's M1.S.1 to M1.S.5 (which M2 and M3 follow) over every
shape of a level's GDS. On the layouts of commit 141ba1b, rebuilt from a
clean checkout, it found:

.. table:: Markers on the layouts of 141ba1b

   ================  ===========  ========  ========  ========
   Level             V0.M1.AUX.3  M1.S.2    M1.S.4    M3.S.2
   ================  ===========  ========  ========  ========
   ``ebro_lane``     6            306       24        2,386
   ``ebro_chase``    2            387       33        1,494
   ================  ===========  ========  ========  ========

None of them lies in a kit cell's own layout. The V0.M1.AUX.3 and M1
markers that were looked at sat at M1 wires that the router laid between
two access vias, and none is left once signals route from M2 up; the M1
gaps were 18 to 22 nm from a wire's end to a cell's M1 (25 nm wanted) and
25 nm between ends (31 nm wanted). Every M3 marker
was a signal wire 21 nm beside the end of a VDD via stack's M3 pad
(90 by 34 nm) on an M5 strap (25 nm wanted). The top's layout of
141ba1b was not measured.

2. Changes
==========

Commit 30bc9ea: signals route from M2 up at every level, so M1 holds
only the access vias' pads, inside the pins; the M5 straps stand 0.309 um
from the core's edge instead of 0.3, which takes every VDD pad end to
30 nm from the nearest track wire that the router may lay; and
``flow/pad_keepout.tcl`` keeps the router off any M3 track that would
still come 18 to 25 nm from a pad end. Only the Chase needs such
keep-outs (318, beside the two VDD straps that the grid adds at rail ends
at the west edges of the second and sixth banks, which stand where the
rows end and not on the strap pattern). The lane's ECO box list, which
named a cut of the old layout, is empty.

3. Run
======

A clean clone of commit 30bc9ea, with build/ empty and an empty
environment, ran ``make signoff`` in 75 minutes: synthesis 24 s, the two
partitions' layouts 203 s and the top's 73 s, then the whole runs and the
own checks.

.. table:: Verdicts of the whole runs, run 037

   ==============  ===================  =====================
   Level           Verdict              Wall s, peak GB
   ==============  ===================  =====================
   ebro_lane       SIGNOFF PASS (28)    785, 8.6
   ebro_chase      SIGNOFF PASS (28)    388, 6.5
   ebro_fec        SIGNOFF PASS (29)    2,457, 19.6
   ==============  ===================  =====================

Every own check passed. ``make layout-rules-NAME`` found no marker at
any level (33 s at the lane, 24 s at the Chase, 362 s at the top, eight
processes), and its bad layouts were judged as they must be
(``make layout-rules-fault``).

.. table:: Run 036 against run 037

   ==========================  ============  ============
   Figure                      Run 036       Run 037
   ==========================  ============  ============
   lane setup, SS              +26.3 ps      +16.6 ps
   lane hold, FF               +11.1 ps      +12.1 ps
   Chase setup, SS             +14.3 ps      +8.3 ps
   Chase hold, FF              +12.2 ps      +9.9 ps
   top setup, SS               +64.0 ps      +31.8 ps
   top hold, FF                +13.5 ps      +10.0 ps
   flat setup, SS func         +14.3 ps      +8.4 ps
   flat hold, FF func          +11.1 ps      +7.3 ps
   lane wire length            432,090 um    430,243 um
   Chase wire length           421,625 um    407,989 um
   top cells placed            29,894        27,292
   top synthesis cells         9,053         9,059
   power, workload             202.7 mW      201.5 mW
   static drop, top            1.69%         1.68%
   core_clk mean arrival, SS   511.2 ps      501.6 ps
   ==========================  ============  ============

The lane and the Chase lose setup margin without M1 wires, and the
top's views change with them. Flat timing on the sign-off runs'
parasitics met every session and boundary row: worst boundary setup
+47.3 ps (``u_chase`` ``scan_out`` at SS func) and worst boundary hold
+58.6 ps (``u_lane3`` ``scan_in`` at FF func). The summed drop is at most
2.35%, on VSS of lanes 0 and 1.

``signoff run signoff/ebro_lane.toml --only drc --seed 1``, whose sample
of 36 windows covers the place of the cut above, passed on a lane GDS
byte for byte equal to this run's (the same sources built in another
folder).

4. Release
==========

``make release RELEASE_RUN=037-short-edge-rules`` on the same clone took
75 minutes.

.. table:: Steps of make release, run 037

   ======================  ========  ==========================================
   Step                    Wall s    Result
   ======================  ========  ==========================================
   release-ebro_lane       1,162     SIGNOFF PASS (29 checks)
   release-ebro_chase      477       SIGNOFF PASS (29 checks)
   release-ebro_fec        2,764     SIGNOFF PASS (30 checks)
   flat-timing             40        every session and boundary row met
   handoff                 21        14 files a level, 0 problems
   handoff-fault           9         all four bad copies refused
   ======================  ========  ==========================================

The release runs give the figures of the whole runs to the last digit,
and flat timing on their parasitics gives those of section 3. The
manifests name this run and commit 30bc9ea with ``+changes``, because the
whole runs' record check had rewritten runs/signoff.csv in the clone. A
DRC run of the lane with another seed ran beside the lane's release run,
which took 1,162 s against 742 s in run 036.
