.. ==========================================================================
.. 031-clean-release-1.1.rst : release 1.1 from a clean checkout
.. ==========================================================================

==============================================
Run 031: release 1.1 from a clean checkout
==============================================

1. Run
======

``make signoff`` ran on a clean clone of commit 335cea9 with build/ empty
and an empty environment, and ``make release-1.1`` followed on the same
clone. The first rebuilt release 1.0 from the RTL to GDS and views and
signed off its three levels with the project's own checks (``make
signoff-1.0``), then synthesized the ECO's patched RTL, built the ECO lane
on release 1.0's routed lane (with the port stage of runs/030), assembled
the top again with its views and signed off both ECO levels with the
ECO's own checks (``make eco-signoff``). ``make signoff`` took 154 minutes.

.. table:: Verdicts of the whole runs, run 031

   ==============  ===========================  ======================================
   Level           Verdict                      Not passed
   ==============  ===========================  ======================================
   ebro_lane       SIGNOFF PASS (28 checks)
   ebro_chase      SIGNOFF PASS (28 checks)
   ebro_fec        SIGNOFF PASS (29 checks)
   ebro_lane_eco   SIGNOFF PASS (29 checks)
   ebro_fec_eco    SIGNOFF OPEN (29 passed)     frozen (``tool:`` row)
   ==============  ===========================  ======================================

Release 1.0's figures are those of run 023 to the last digit (lane setup
+38.1 ps and hold +12.1 ps, Chase +26.6 ps and +9.5 ps, top +23.9 ps and
+11.3 ps; power 31.0, 64.5 and 200.9 mW; flat SS func +7.3 ps and FF func
hold +7.8 ps). Every own check of release 1.0 passed. The ECO's final
DEF and GDS are those of run 030 in the working tree, file for file
(sha256 2df3d6e7... and fe00fa20...), and its figures equal run 030's.
Every own check of the ECO passed.

.. table:: Steps of make signoff, run 031

   ==========================  ========  ===========
   Step                        Wall s    Peak GB
   ==========================  ========  ===========
   synthesis                   21        0.5
   lane and Chase layouts      506       2.1
   top layout                  228       2.0
   lane sign-off               603       7.9
   Chase sign-off              384       7.2
   top sign-off                1,965     19.6
   release 1.0 own checks      122       2.2
   ECO synthesis and proof     24        1.3
   ECO lane, views and top     2,475     2.8
   ECO lane sign-off           701       11.6
   ECO top sign-off            2,148     20.4
   ECO own checks              60        2.4
   ==========================  ========  ===========

2. The ECO
==========

.. table:: The ECO lane against release 1.0's, run 031

   ==============================  ==================  ==================
   Figure                          Release 1.0         Release 1.1
   ==============================  ==================  ==================
   cells placed                    62,626              76,554
   cells added                                         25,705
   cells removed                                       11,777
   cells resized                                       5,150
   cells moved                                         11,832
   nets routed again                                   75,284
   routed utilization              61.3%               72.0%
   cell area                       7,197.7 um2         8,570.1 um2
   setup, SS                       +38.1 ps            +0.85 ps
   hold, FF                        +12.1 ps            +4.8 ps
   clock slew                                          45.1 ps
   static drop                     0.76%               0.78%
   power, workload                 31.0 mW             31.6 mW
   ==============================  ==================  ==================

The counts of added, removed, resized and moved cells and of nets routed
again are the sign-off's ``frozen`` figures against release 1.0's routed
lane. The port stage held 209 ports and resized 29 cells; the resized
count rose by 4 against run 029's 5,146, so the other cells that it
resized were new or already resized.

.. table:: The ECO top and flat timing, run 031

   ==============================  ==================  ==================
   Figure                          Release 1.0         Release 1.1
   ==============================  ==================  ==================
   top setup, SS                   +23.9 ps            +23.9 ps
   top hold, FF                    +11.3 ps            +11.3 ps
   top power, workload             200.9 mW            203.5 mW
   top static drop                 1.67%               1.70%
   flat setup, SS func             +7.3 ps             +1.0 ps
   flat hold, FF func              +7.8 ps             +4.8 ps
   worst boundary setup, flat      +7.3 ps             +28.5 ps
   worst boundary hold, flat       +38.0 ps            +43.3 ps
   ==============================  ==================  ==================

The top's worst setup path is its own reset input in both releases. The
path from ``u_lane3/dec_data[19]`` that missed by 19.3 ps in run 029
meets, and all 220 boundary rows of flat timing meet setup and hold. The
lane's mutants check catches 26 of 30 and 19 of 20 control mutants, its
coverage is 99.8% of lines and 99.6% of branches, and the sustained
workload holds 54 decodes (release 1.0: 655).

3. Release runs and hand-off
============================

``make release-1.1 ECO_RELEASE_RUN=031-clean-release-1.1`` followed on the
same clone and took 60 minutes.

.. table:: Release runs of release 1.1, run 031

   ==================  ============  ==========================================
   Level               Verdict       Not passed
   ==================  ============  ==========================================
   ``ebro_lane_eco``   SIGNOFF PASS
   ``ebro_chase``      SIGNOFF PASS
   ``ebro_fec_eco``    SIGNOFF FAIL  frozen: a release run allows nothing
                                     open, and the check's ``tool:`` row is
                                     open (30 checks passed)
   ==================  ============  ==========================================

Flat timing on the release runs' parasitics passed every session and
boundary row, with the figures of section 2 (build/flat/release-1.1). The
hand-off collected 14 files at each level into build/handoff-1.1 and
passed its check against the release runs at every level, and the four
bad copies of ``make handoff-fault`` were refused. The target exits with a
failure, because of the top's release run.

4. Not done
===========

* The ECO top's ``frozen`` check stays open on its ``tool:`` row
  (signoff/pending); ``make eco-top-same`` passed in its place. For that
  reason the top's release run fails, and release 1.1 has no release run
  that passes at the top.
