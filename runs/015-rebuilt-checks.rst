.. ==========================================================================
.. 015-rebuilt-checks.rst : rebuilt layouts, failed checks run again
.. ==========================================================================

==============================================
Run 015: rebuilt layouts, failed checks again
==============================================

1. Inputs
=========

Every level was rebuilt from synthesis with the frozen budgets of run 013
and the fixes of run 014 (commit 11533ab: AOI21xp33 turned into AOI21xp5,
test enables repaired for slew, the top's port buffers, resets held in
shift, the denser top grid). The checks that had failed in run 014 were
run again with ``signoff run --only`` (build/signoff/lane2-check,
chase2-check, fec2-check), and flat timing ran on the rebuilt files
(build/flat/final2). These are no whole runs. The SRAMs have a typical
view only, so timing and IR figures are estimates.

2. Layouts
==========

The rebuilt levels are given below, as the flow reports them after routed
repair (slow corner for setup, fast for hold).

.. table:: Rebuilt layouts

   ==========  ========  =======  ==================================================
   Level       Setup ps  Hold ps  Notes
   ==========  ========  =======  ==================================================
   lane        +41.1     +12.7    867 AOI21xp33 swapped, no router marker
   Chase       +17.8     +10.4    1,013 AOI21xp33 swapped, one wire loop on M1
   top         +10.9     +12.4    every port buffered, M7 at 5.4 um, no marker
   ==========  ========  =======  ==================================================

All three hold their floorplan and scan targets (``make
pnr-check-final-NAME``): top 7.4% SLVT, channels 5.94 um, die 270.702 x
433.080 um.

3. Checks run again
===================

The results are given below.

.. table:: Checks of run 014 run again

   ==========  ===========  ==========================================================
   Level       Check        Result
   ==========  ===========  ==========================================================
   lane        drc          no V0.M1.AUX.3 marker left in the sampled windows
   lane        electrical   fails: 115 pins over, worst 0.3756 ns (at most 0.32), all
                            on the scan-enable tree, which only global route repairs
   lane        slack        passes, 36 of 36, with the frozen budgets
   lane        exceptions   passes, 3 of 3
   Chase       electrical   fails: 11 pins over, worst 0.3254 ns, the same cause
   Chase       drc          fails: 2 V0.M1.AUX.3 markers, (130.22, 26.59) and
                            (139.08, 10.13)
   Chase       rtl          passes with the ``[[retimed]]`` entry
   top         electrical   passes, 13 of 13: every port has its buffer
   top         slack        passes, 36 of 36: shift hold met with the resets held
   top         exceptions   passes, 3 of 3
   top         ir           reads 0.46%, but with no partition power, because
                            the partitions' runs were of the earlier GDS, so the
                            denser grid is not proved by it
   ==========  ===========  ==========================================================

Flat timing of the rebuilt levels: SS func setup -2.7 ps on one path,
from ``u_chase/soft_mag_q[49]`` out through the Chase's ``scan_out`` in
functional mode, hold +19.8 ps (SS) and +9.7 ps (FF); shift met at both
corners (hold +19.8 ps and +9.7 ps). The worst functional boundaries
are lane 3's ``flip_in_*`` at +24.4 ps and ``chase_*`` at +34.9 ps.

4. Next
=======

The scan-enable tree needs repair on routed wires too, where the routed
repair does not see it because the functional constraints hold it
constant. The Chase's functional scan-out path misses flat timing by
2.7 ps. Neither was fixed in this run.
