.. ==========================================================================
.. 018-clean-signoff.rst : make signoff from a clean checkout
.. ==========================================================================

===========================================
Run 018: make signoff from a clean checkout
===========================================

1. Inputs
=========

``make signoff`` ran once on a fresh clone of commit 8cec0ca, with build/
a link to an empty folder under /var/cache and an empty HOME. It
synthesized every level, built the lane and the Chase to GDS and views,
then the top, and signed off each level whole with ``--record``, in the
order lane, Chase, top. The project's own checks followed. The RTL is the
one frozen at commit 1340ed7, and the budgets are those of run 013. The
layouts carry the changes of run 017 (the Chase's channel grid, M1 access
vias inside the pin, 20 ps of setup margin in the top's routed repair).

Every GDS, DEF and routed netlist of the clean build had the same sha256
as those of the working build of run 017, so the pictures and the checks
of run 017 were made on these very layouts. The SRAMs have a typical view
only, so the timing, power and IR figures are estimates.

2. Verdicts
===========

Each level's verdict is given below.

.. table:: Whole runs of run 018

   ==========  ============  ==============================================
   Level       Verdict       Figures
   ==========  ============  ==============================================
   lane        SIGNOFF PASS  setup +38.1 ps, hold +12.1 ps, drop 0.66% and
                             0.76%, 30.96 mW, coverage 99.8% and 99.6%,
                             mutants 26 of 30 and 20 of 20
   Chase       SIGNOFF PASS  setup +26.6 ps, hold +9.5 ps, drop 0.26% and
                             0.25%, 64.53 mW, coverage 100%, mutants 29 of
                             30 and 16 of 20
   top         SIGNOFF PASS  setup +23.9 ps (rst_n to the reset
                             synchronizer), hold +11.3 ps, drop 1.20% and
                             1.67% against 2%, 200.88 mW, levels PASS on
                             the lane's and the Chase's runs above
   ==========  ============  ==============================================

The lock check was N/A in the clone, which has no locked folder beside
it. ``signoff lock`` passes in the working checkout (LOCK PASS, 0 of 3
files changed). ``record`` was N/A, since every run renewed its figures
in runs/signoff.csv. The outline goals hold: lane 13,349 um2 (at most
13,500), Chase 27,189 (27,500), top 117,236 (118,500).

The DRC deck ran on 36 of the lane's 138 windows, 56 of the Chase's 276
and 247 of the top's 1,232, the default draw, and found no marker beyond
the rules that stock blocks also break. The other windows were not
checked. The top's drawn windows are listed by flow/drc_windows.py and
shown below (28 columns of 9.668 um by 44 rows of 9.843 um, row 0 at the
south edge; the draw was the same as in the drc check of run 017).

.. figure:: ../doc/images/ebro_fec_drc_windows.png
   :width: 25%

   Windows of the top drawn by the DRC deck (light), run 018.

3. Combined static drop
=======================

``make ir-sum`` adds each partition's worst drop to the top's drop at the
point where the top's analysis draws that partition's power. The sums
are given below against the 3% a rail of the specification.

.. table:: Partition plus top, run 018

   ==========  ====  ==========  ==========  ==========
   Instance    Rail  Top mV      Own mV      Sum
   ==========  ====  ==========  ==========  ==========
   u_lane0     VDD   8.18        4.65        1.83%
   u_lane0     VSS   11.69       5.35        2.43%
   u_lane1     VDD   8.18        4.65        1.83%
   u_lane1     VSS   11.69       5.35        2.43%
   u_lane2     VDD   7.74        4.65        1.77%
   u_lane2     VSS   11.09       5.35        2.35%
   u_lane3     VDD   7.74        4.65        1.77%
   u_lane3     VSS   11.09       5.35        2.35%
   u_chase     VDD   8.40        1.82        1.46%
   u_chase     VSS   11.23       1.76        1.85%
   ==========  ====  ==========  ==========  ==========

The sums add each level's worst point, which need not lie at the same
place, so they overstate the drop.

4. Own checks
=============

Every own check passed, and every bad input was refused.

* Floorplan and scan targets on the routed levels: lane 61.3% placed,
  4.1% SLVT, 8 chains of 741 to 742 flops; Chase 55.2% placed, 9.2% SLVT,
  8 chains of 320; top 72.8% of its core, 7.4% SLVT, channels 5.94 um,
  chains of 1,265 to 1,266 flops and one of 52 on fabric_clk.
* Scan flush of every chain at every level, and reset from X at every
  level and on the RTL.
* Flat timing (judged by flow/flat_verdict.py): SS func setup +8.0 ps
  (u_chase scan_out), SS hold +25.2 ps, FF hold +9.7 ps, shift met at both
  corners, every lane group met at every instance (doc/timing_tables.rst).
* Combined drop under 3% on every rail (section 3).
* Bad inputs: the floorplan and placement faults, a cut scan chain, a
  register without reset, a SPEF with half the Chase's nets removed, a
  boundary table with one negative hold and a drop sum of 4.6%.

5. Time and memory
==================

The wall time and peak memory of each step of ``make signoff`` (from
build/signoff/steps.txt) are given below. Synthesis and layout took a
fraction of their time in earlier rounds, as the tools appear to reuse
the results of inputs they have seen before. The whole target took 77 minutes.

.. table:: Steps of make signoff, run 018

   ==========================  ========  ===========
   Step                        Wall s    Peak GB
   ==========================  ========  ===========
   synthesis                   28        0.5
   lane and Chase layouts      596       2.1
   top layout                  276       2.1
   lane sign-off               676       7.8
   Chase sign-off              412       6.7
   top sign-off                2,446     19.6
   floorplan and scan targets  7         0.8
   scan flush                  22        1.3
   reset from X                3         1.3
   flat timing                 48        3.7
   combined drop               32        0.0
   bad inputs                  70        3.7
   ==========================  ========  ===========

6. Against run 016
==================

The Chase's drop fell from 1.24% and 1.27% to 0.26% and 0.25%, the top's
V0.M1.AUX.3 marker is gone without an ECO, and the pending list is empty.
Setup at the Chase fell from +30.6 to +26.6 ps and at the top from +41.0
to +23.9 ps, and the Chase's cell area grew 2.0%. The top's drop went
from 1.24% and 1.68% to 1.20% and 1.67%. The top was synthesized again
against the rebuilt partitions' views (9,060 cells against 9,129).
