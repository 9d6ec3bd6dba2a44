.. ==========================================================================
.. 034-release-1.2.rst : release 1.2 from a clean checkout
.. ==========================================================================

==========================================
Run 034: release 1.2 from a clean checkout
==========================================

1. Run
======

A clean clone of commit c1e5dd3, with build/ empty and an empty
environment, built every level with ``make synth``, ``make pnr-partitions``
(two levels side by side), ``make pnr-abstracts`` and ``make pnr-ebro_fec``,
and ``make signoff`` then found the layouts current and signed off the
lane, the Chase and the top whole, one at a time, followed by the own
checks. ``make release`` followed on the same clone. The sources hold the
credit change and the repairs of release 1.2, with the faults of runs/033
mended.

.. table:: Verdicts of the whole runs, run 034

   ==============  ===================  =====================
   Level           Verdict              Wall s, peak GB
   ==============  ===================  =====================
   ebro_lane       SIGNOFF PASS (28)    859, 9.0
   ebro_chase      SIGNOFF PASS (28)    563, 6.6
   ebro_fec        SIGNOFF PASS (29)    2,600, 20.3
   ==============  ===================  =====================

Every own check passed: the floorplan and scan targets of the three
routed levels, the scan flush of all 44 chains, the reset from X on the
routed netlists and the RTL (51 of 51 outputs known at the top), flat
timing, the summed drop, and the bad inputs of each check.

2. Figures
==========

.. table:: Levels, run 034

   ==========================  ============  ============  ============
   Figure                      Lane          Chase         Top
   ==========================  ============  ============  ============
   setup, SS                   +26.3 ps      +14.3 ps      +88.4 ps
   hold, FF                    +11.1 ps      +12.2 ps      +12.4 ps
   cells, synthesis            59,521        22,492        9,110
   cells placed                70,257        30,616        29,164
   routed utilization          67.7%         55.2%         72.9%
   power, workload             31.3 mW       64.7 mW       202.8 mW
   static drop                 0.67%         0.37%         1.69%
   mutants                     26, 19        30, 17        27, 18
   lines, branches             99.8%, 99.6%  100%, 100%    99.9%, 99.8%
   SLVT share                  3.6%          6.7%          6.4%
   ==========================  ============  ============  ============

Flat timing on the sign-off runs' netlists and parasitics met every
session and boundary row: SS func setup +14.3 ps, FF func hold +11.1 ps,
worst boundary setup +15.4 ps (the Chase's ``scan_out``) and worst
boundary hold +50.1 ps (``u_lane3`` ``scan_in`` at FF). The summed drop is
at most 2.36%, on VSS of lanes 0 and 1.

The Chase's setup margin fell from +26.6 ps in release 1.0 to +14.3 ps,
and the lane's from +38.1 ps to +26.3 ps with 14% more placed cells in the
same outline. The top's rose from +23.9 ps to +88.4 ps.

3. Release
==========

``make release`` on the same clone took 66 minutes.

.. table:: Steps of make release, run 034

   ======================  ========  ==========================================
   Step                    Wall s    Result
   ======================  ========  ==========================================
   release-ebro_lane       1,185     SIGNOFF PASS (29 checks)
   release-ebro_chase      467       SIGNOFF PASS (29 checks)
   release-ebro_fec        2,264     SIGNOFF PASS (30 checks)
   flat-timing             26        every session and boundary row met
   handoff                 14        14 files a level, 0 problems
   handoff-fault           7         all four bad copies refused
   ======================  ========  ==========================================

The release runs give the figures of the whole runs to the last digit,
and flat timing on their parasitics gives those of section 2. The
manifests name this run (make variable ``RELEASE_RUN``). The lane's
release run took longer than its whole run because the landing checks of
a clean clone ran beside it.
