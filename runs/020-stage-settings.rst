.. ==========================================================================
.. 020-stage-settings.rst : settings by stage, and make signoff again
.. ==========================================================================

=====================================================
Run 020: settings by stage, and make signoff again
=====================================================

1. Change
=========

Every layout stage used to read the whole level file (flow/NAME.tcl), and
its stamp held the sum of that whole file, so that a setting which one
stage reads (an ECO list, a tree setting) rebuilt every stage of its
level. The level files now group their settings into sections headed by
the stages that read them::

    settings {cts grt repair} {
      set hold_margin         10
    }

* Settings that every level shares stand once, in flow/levels.tcl, which
  every stage loads ahead of the level file.
* A stage takes only its own sections (``level_settings`` in
  flow/common.tcl); the floorplan and placement checks take all of them.
* The stamp of a stage holds the text of its own sections only
  (flow/level_sections.py, called from the layout rules). Comments outside
  the sections count for no stage.
* A setting that a stage reads used to fall back to a default where a
  level left it out (the Chase's grid additions, its west pins, the top's
  setup margin, the ECO list). Every level now sets each of them, so a
  section headed with the wrong stage stops that stage with an unset
  variable instead of falling back. The Chase's two grid flags became one
  list, ``grid_options``.
* ``flow/level_sections.py`` refuses text outside a section, an unknown
  stage, a section inside another, an unclosed section, unbalanced braces,
  a file without sections and a name set in two sections (a level setting
  a shared name again). ``make level-sections-fault`` shows each of the
  seven cases in tests/cases/level_sections refused; ``make ci`` and
  ``make signoff`` run it.

2. Same layouts
===============

The working build was rebuilt twice from scratch into a separate folder
(after the first split, and after the shared settings moved to
flow/levels.tcl). Both times every database (.odb), DEF, GDS, routed
netlist, SPEF and partition view of every stage and level had the same
sha256 as the working build of run 019, which is that of run 018. Each
rebuild took about 11 to 12 minutes.

In that folder, an edited comment outside the Chase's sections then ran
no stage, and an edited line inside its eco section ran the eco and final
stages only (9.5 s). The same make with the old rules would have run all
twelve stages of the Chase.

3. Clean sign-off
=================

``make signoff`` then ran once on a fresh clone of commit 64cd488, with
build/ a link to an empty folder under /var/cache and an empty HOME. The
clone stood where the lock check finds the locked limits, so lock passed
at every level this time (it was N/A in the clone of run 018).

Synthesis gave the same netlists, and every GDS, DEF, routed netlist and
SPEF had the same sha256 as those of run 018. The SRAMs have a typical
view only, so the timing, power and IR figures are estimates.

.. table:: Whole runs of run 020

   ==========  ============  ==========================================  =======
   Level       Verdict       Not applicable                              Wall
   ==========  ============  ==========================================  =======
   lane        SIGNOFF PASS  frozen, antenna, rebuilt, levels, faults,   12 min
                             record
   Chase       SIGNOFF PASS  frozen, antenna, rebuilt, levels, faults,   8 min
                             record
   top         SIGNOFF PASS  frozen, antenna, rebuilt, faults, record    42 min
   ==========  ============  ==========================================  =======

``record`` was N/A, since every run renewed its figures in
runs/signoff.csv; the renewed file was the same, byte for byte, as the one
that run 018 wrote. Every figure of run 018 therefore stands for commit
64cd488: lane setup +38.1 ps and hold +12.1 ps, Chase +26.6 and +9.5 ps,
top +23.9 and +11.3 ps; static drop lane 0.66% and 0.76%, Chase 0.26% and
0.25%, top 1.20% and 1.67%; power 30.96, 64.53 and 200.88 mW; the outline
goals met (13,349, 27,189 and 117,236 um2).

4. Own checks
=============

Every own check passed, and every bad input was refused, with the same
figures as in run 018: the floorplan and scan targets (SLVT 4.1%, 9.2%
and 7.4%; channels 5.94 um; every chain full), the scan flush and the
reset from X on the routed netlists, flat timing (SS func setup +8.0 ps,
FF hold +9.7 ps), and the combined drop (at most 2.43%, on u_lane0 and
u_lane1 VSS). doc/timing_tables.rst was written again from this run's
flat timing; only the run named in it changed.

.. table:: Steps of make signoff, run 020

   ==========================  ========  ===========
   Step                        Wall s    Peak GB
   ==========================  ========  ===========
   synthesis                   20        0.5
   lane and Chase layouts      611       2.1
   top layout                  259       2.1
   lane sign-off               710       7.7
   Chase sign-off              460       7.2
   top sign-off                2,524     19.4
   floorplan and scan targets  17        0.8
   scan flush                  23        1.3
   reset from X                3         1.3
   flat timing                 42        3.7
   combined drop               29        0.0
   bad inputs                  69        3.7
   ==========================  ========  ===========

The whole target took 80 minutes. The release runs that followed on the
same clone are run 021.

5. Not done
===========

* The DRC deck ran on the default sample of windows, as in run 018; the
  other windows were not checked.
* No setting was changed: the split was checked for equal files, not used
  to try a new setting.
