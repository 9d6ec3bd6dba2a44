.. ==========================================================================
.. 024-release.rst : release runs and hand-off of release 1.0.1
.. ==========================================================================

==================================================
Run 024: release runs and hand-off, release 1.0.1
==================================================

1. Inputs
=========

``make release RELEASE_RUN=024-release`` ran once in the clone of run 023
(commit aa7a579), after ``make signoff`` there, on the same layouts. It
ran ``signoff run --release`` at each level, one at a time, lane, Chase
and top, each into build/signoff/release-NAME, linked each from
build/signoff-release, then flat timing on the release runs' files,
``make handoff`` and ``make handoff-fault`` against them. The top's
levels check read the lane's and the Chase's whole runs of run 023.

2. Verdicts
===========

.. table:: Release runs

   ==========  ============  =======  ============================================
   Level       Verdict       Wall     Not applicable
   ==========  ============  =======  ============================================
   lane        SIGNOFF PASS  11 min   frozen, antenna, rebuilt, levels, faults
   Chase       SIGNOFF PASS  7 min    frozen, antenna, rebuilt, levels, faults
   top         SIGNOFF PASS  36 min   frozen, antenna, rebuilt, faults
   ==========  ============  =======  ============================================

Lock passed at every level, and ``record`` compared every figure with
runs/signoff.csv and passed (18, 18 and 19 items): the figures are
release 1.0's. No fault is listed in the configurations, so the faults
check has nothing to plant.

3. Flat timing on the release runs
==================================

``flow/flat_runs.py`` took the three release runs (whole runs, each on
the layout in build/pnr), and the flat timing on their netlists and SS
and FF SPEF passed in both modes at both corners. Its boundary table was
the same, byte for byte, as run 023's: SS func setup +7.3 ps, FF func hold
+7.8 ps, worst lane group +69.2 ps, worst boundary hold +38.0 ps.

4. Hand-off
===========

``make handoff`` collected 14 files for each level and passed at every
level with no problem. The manifests name commit aa7a579 and run
024-release.

* Each SPEF row names its release run's file
  (build/signoff-release/NAME/parasitics/CORNER.spef) and reads
  ``parasitics same``. The three files of a level have one sha256: the
  sign-off run writes the same file for SS, TT and FF.
* The top's Liberty session of each corner found no loaded driver left
  unannotated by the top's signed-off SPEF (38 drivers without load).
* Against release 1.0's hand-off (the views of run 019 in the working
  build), 30 of the 42 files are the same, byte for byte: every GDS, DEF,
  netlist, LEF, partition Liberty and SDC. The nine SPEF files and the
  top's three Liberty files differ, as intended, and so do the manifests.

``make handoff-fault`` refused the three damaged lane copies (a changed
func SDC, a missing TT SPEF, a changed SPEF with a matching manifest row)
and the top's SS Liberty session on the top's SPEF cut to half its nets.

.. table:: Steps of make release, run 024

   ====================  ========  ===========
   Step                  Wall s    Peak GB
   ====================  ========  ===========
   lane release run      674       8.7
   Chase release run     422       6.9
   top release run       2,153     19.4
   flat timing           24        2.2
   hand-off              12        0.8
   hand-off bad inputs   5         0.8
   ====================  ========  ===========

The whole target took 55 minutes with a peak of 19.4 GB.

5. Not done
===========

* The DRC deck ran on the default sample of windows; the other windows
  were not checked.
* The partitions' Liberty views in the hand-off are the abstracts that
  the top was built and signed off with, written from the flow's
  extraction; they were not written again from the sign-off parasitics.
