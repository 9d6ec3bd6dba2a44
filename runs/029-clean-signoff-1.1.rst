.. ==========================================================================
.. 029-clean-signoff-1.1.rst : make signoff with the ECO, clean checkout
.. ==========================================================================

===================================================
Run 029: make signoff with the ECO, clean checkout
===================================================

1. Run
======

``make signoff`` ran on a clean clone of commit c879978 with build/ empty
and an empty environment. It rebuilt release 1.0 from the RTL to GDS and
views and signed off its three levels with the project's own checks
(``make signoff-1.0``), then synthesized the ECO's patched RTL, built the
ECO lane on release 1.0's routed lane, assembled the top again with its
views and signed off both ECO levels with the ECO's own checks (``make
eco-signoff``). The whole target took 157 minutes. Its ECO flow is that
of commit 632506d (run 028).

.. table:: Verdicts of the whole runs

   ==============  ===========================  ======================================
   Level           Verdict                      Not passed
   ==============  ===========================  ======================================
   ebro_lane       SIGNOFF PASS (28 checks)
   ebro_chase      SIGNOFF PASS (28 checks)
   ebro_fec        SIGNOFF PASS (29 checks)
   ebro_lane_eco   SIGNOFF OPEN (28 passed)     mutants, 25 of 30 (pending row of
                                                that commit)
   ebro_fec_eco    SIGNOFF OPEN (27 passed)     frozen (``tool:`` row), slack
                                                -19.3 ps, levels (the lane's OPEN)
   ==============  ===========================  ======================================

Release 1.0's figures are those of run 023 to the last digit (lane setup
+38.1 ps and hold +12.1 ps, Chase +26.6 ps and +9.5 ps, top +23.9 ps and
+11.3 ps; power 31.0, 64.5 and 200.9 mW). Every own check of release 1.0
passed: floorplan and scan targets, scan flush, reset from X, flat timing,
the summed drop and the seven bad inputs. The ECO lane's figures are those
of runs/028, section 4. The ECO top's own paths keep +11.3 ps of hold, its
power is 203.5 mW and its static drop 1.70%.

2. The ECO's own checks
=======================

Scan flush and reset from X pass on the ECO's netlists and RTL, the top's
final DEF equals release 1.0's byte for byte (``make eco-top-same``, and
its bad input is refused), and the plan check refuses its changed cell.
Flat timing on the ECO's sign-off parasitics fails on one boundary row,
the ECO top's miss seen flat.

.. table:: Flat timing on the ECO's sign-off runs

   ==========  ===========  ==========
   Session     Setup        Hold
   ==========  ===========  ==========
   SS func     -4.2 ps      +21.0 ps
   SS shift    +5316.2 ps   +21.0 ps
   FF func     +277.3 ps    +4.9 ps
   FF shift    +5608.8 ps   +4.9 ps
   ==========  ===========  ==========

The row that misses is ``u_lane3`` ``dec_*`` out at SS func (-4.2 ps). The
worst boundary hold is +43.8 ps (``u_lane0`` ``flip_in_*``, FF func).

.. table:: Steps of make signoff, run 029

   ==========================  ========  ===========
   Step                        Wall s    Peak GB
   ==========================  ========  ===========
   synthesis                   20        0.5
   lane and Chase layouts      482       2.1
   top layout                  215       2.1
   lane sign-off               605       7.7
   Chase sign-off              414       6.7
   top sign-off                2,187     20.2
   release 1.0 own checks      122       2.2
   ECO synthesis and proof     22        1.2
   ECO lane, views and top     2,434     2.8
   ECO lane sign-off           691       11.2
   ECO top sign-off            2,176     20.6
   ECO own checks              46        2.4
   ==========================  ========  ===========

3. After the run
================

The same clone was then brought to commit f0831ac, which adds the cases
``pick_share_age`` and ``chase_race_reopen`` and changes no flow file,
and the ECO lane's whole run was made again on the same layout
(``signoff run signoff/ebro_lane_eco.toml --record``, 15 minutes). It
gave SIGNOFF PASS with 29 checks passed: mutants 26 of 30 (86.7%) and
control 19 of 20, bench 15 of 15 items, and every figure of section 1 as
before. The ECO top's run was not made again. Its levels check would now
find the lane passed, and its slack and frozen rows stay open.

4. Not done
===========

* The ECO top misses setup on one boundary path (signoff/pending), so
  release 1.1 is not released, and no release run or hand-off of it was
  made.
* The ECO lane's run of section 3 is not part of a run from a clean
  checkout of one commit, and the ECO top's run at that commit was not
  made.
