.. ==========================================================================
.. 036-release-1.3.rst : release 1.3 from a clean checkout
.. ==========================================================================

==========================================
Run 036: release 1.3 from a clean checkout
==========================================

1. Run
======

A clean clone of commit 55ca359, with build/ empty and an empty
environment, ran ``make signoff``: synthesis, the layout of every level,
the whole sign-off of the lane, the Chase and the top, one at a time, and
the own checks. ``make release`` followed on the same clone. The sources
hold the register block's ERROR in the fabric reset and the top's tree
leaves of at most 15 sinks (runs/035).

.. table:: Verdicts of the whole runs, run 036

   ==============  ===================  =====================
   Level           Verdict              Wall s, peak GB
   ==============  ===================  =====================
   ebro_lane       SIGNOFF PASS (28)    818, 8.5
   ebro_chase      SIGNOFF PASS (28)    528, 6.5
   ebro_fec        SIGNOFF PASS (29)    2,398, 20.0
   ==============  ===================  =====================

``make signoff`` took 80 minutes: synthesis 41 s, the two partitions'
layouts 808 s and the top's 78 s, then the whole runs and the own checks.
Every own check passed: the floorplan and scan targets of the three
routed levels, the scan flush of all 44 chains, the reset from an unknown
state on the routed netlists and the RTL (51 of 51 outputs known at the
top), flat timing, the summed drop, and the bad inputs of each check. The
bench's new steps in the fabric reset passed in the top's bench check and
in its gate-level runs of the synthesized and routed netlists, each from
three random starts and from all ones.

2. Figures
==========

The lane and the Chase are the layouts of run 034, byte for byte, so
their figures repeat. The top's are given against run 034 below.

.. table:: Top, run 034 against run 036

   ==========================  ============  ============
   Figure                      Run 034       Run 036
   ==========================  ============  ============
   setup, SS                   +88.4 ps      +64.0 ps
   hold, FF                    +12.4 ps      +13.5 ps
   cells, synthesis            9,110         9,053
   cells placed                29,164        29,894
   registers                   3,849         3,851
   routed utilization          72.9%         72.9%
   SLVT share                  6.4%          6.7%
   core_clk mean arrival, SS   493.8 ps      511.2 ps
   power, workload             202.8 mW      202.7 mW
   static drop                 1.69%         1.69%
   lines, branches             99.9%, 99.8%  99.8%, 99.6%
   ==========================  ============  ============

The top's worst setup path is now a core_clk path into
``u_core_status.count[223]`` (+64.0 ps), and the reset pins' paths keep
+80.0 ps. The fabric chain holds 52 flops, with the two new ones.

Flat timing on the sign-off runs' netlists and parasitics met every
session and boundary row: SS func setup +14.3 ps, FF func hold +11.1 ps,
worst boundary setup +41.6 ps (``u_lane2`` ``scan_out`` at SS func) and
worst boundary hold +41.0 ps (``u_lane3`` ``scan_in`` at FF func). The
summed drop is at most 2.36%, on VSS of lanes 0 and 1, as in run 034.

3. Release
==========

``make release RELEASE_RUN=036-release-1.3`` on the same clone took 61
minutes.

.. table:: Steps of make release, run 036

   ======================  ========  ==========================================
   Step                    Wall s    Result
   ======================  ========  ==========================================
   release-ebro_lane       742       SIGNOFF PASS (29 checks)
   release-ebro_chase      593       SIGNOFF PASS (29 checks)
   release-ebro_fec        2,267     SIGNOFF PASS (30 checks)
   flat-timing             26        every session and boundary row met
   handoff                 14        14 files a level, 0 problems
   handoff-fault           7         all four bad copies refused
   ======================  ========  ==========================================

The release runs give the figures of the whole runs to the last digit,
and flat timing on their parasitics gives those of section 2. The
manifests name this run and commit 55ca359 with ``+changes``, because the
whole runs' record check had rewritten runs/signoff.csv in the clone.
The landing checks of commit 2c4eb27 ran beside the release, from a clean
clone, and passed.
