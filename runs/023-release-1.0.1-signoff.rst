.. ==========================================================================
.. 023-release-1.0.1-signoff.rst : make signoff for release 1.0.1
.. ==========================================================================

==============================================
Run 023: make signoff for release 1.0.1
==============================================

1. Inputs
=========

``make signoff`` ran once on a fresh clone of commit aa7a579, with build/
a link to an empty folder under /var/cache. The clone stood where the
lock check finds the locked limits. The commit holds the changes of run
022: flat timing reads each level's whole sign-off run (its netlist and
each corner's SPEF), ``make flat-runs-fault`` is among the own checks, and
the hand-off copies the sign-off runs' SPEF.

Synthesis gave the same netlists, and every GDS, DEF, routed netlist,
database and partition view had the same sha256 as release 1.0's (runs
018, 020 and 021). The SRAMs have a typical view only, so the timing,
power and IR figures are estimates.

2. Whole runs
=============

.. table:: Whole runs of run 023

   ==========  ============  ==========================================  =======
   Level       Verdict       Not applicable                              Wall
   ==========  ============  ==========================================  =======
   lane        SIGNOFF PASS  frozen, antenna, rebuilt, levels, faults,   11 min
                             record
   Chase       SIGNOFF PASS  frozen, antenna, rebuilt, levels, faults,   7 min
                             record
   top         SIGNOFF PASS  frozen, antenna, rebuilt, faults, record    38 min
   ==========  ============  ==========================================  =======

Lock passed at every level. ``record`` was N/A, since every run renewed
its figures in runs/signoff.csv; the renewed file was the same, byte for
byte, as the committed one. The figures are release 1.0's: lane setup
+38.1 ps and hold +12.1 ps, Chase +26.6 and +9.5 ps, top +23.9 and
+11.3 ps; static drop lane 0.76%, Chase 0.26%, top 1.67% (worst rail);
power 30.96, 64.53 and 200.88 mW.

3. Own checks
=============

Every own check passed and every bad input was refused.

* Floorplan and scan targets on the routed levels: SLVT 4.1%, 9.2% and
  7.4%, channels 5.94 um, every chain full.
* Scan flush and reset from X on the routed netlists.
* ``flow/flat_runs.py`` took the three whole runs of this make (each of
  its level, on the layout in build/pnr, with its netlist and SS and FF
  SPEF), and the flat timing on their files passed in both modes at SS
  and FF: SS func setup +7.3 ps at ``u_chase`` ``scan_out``, worst lane
  group +69.2 ps (``u_lane3`` ``flip_in_*``), FF func hold +7.8 ps, worst
  boundary hold +38.0 ps (``u_lane3`` ``scan_in``). Its boundary table was
  the same, byte for byte, as run 022's on the release 1.0 runs.
* Combined drop at most 2.43% (``u_lane1`` VSS) against 3% a rail.
* Bad inputs: ``pnr-check-faults``, ``sim-faults``, ``flat-runs-fault``
  (six bad runs), ``flat-timing-fault`` (each corner's Chase SPEF cut,
  16,205 nets unannotated in every session), ``flat-verdict-fault``,
  ``ir-sum-fault``, ``level-sections-fault``.

doc/timing_tables.rst was written again from this run's flat timing
(``python3 flow/timing_tables.py build/flat/final 023``).

.. table:: Steps of make signoff, run 023

   ==========================  ========  ===========
   Step                        Wall s    Peak GB
   ==========================  ========  ===========
   synthesis                   27        0.5
   lane and Chase layouts      509       2.1
   top layout                  263       2.1
   lane sign-off               640       7.9
   Chase sign-off              405       6.3
   top sign-off                2,274     19.6
   floorplan and scan targets  18        0.8
   scan flush                  20        1.3
   reset from X                2         1.3
   flat timing                 22        2.2
   combined drop               25        0.0
   bad inputs                  52        2.1
   ==========================  ========  ===========

The whole target took 71 minutes (1:10:57) with a peak of 19.6 GB, that
of the top's sign-off run. The release run that followed on the same
clone is run 024.

4. Not done
===========

* The DRC deck ran on the default sample of windows, as in release 1.0;
  the other windows were not checked.
* No layout changed, so no level was repaired or signed off for a timing
  reason.
