.. ==========================================================================
.. 021-release.rst : release runs and hand-off views on commit 64cd488
.. ==========================================================================

============================================
Run 021: release runs and hand-off, 64cd488
============================================

1. Inputs
=========

The layouts are those of run 020, built by ``make signoff`` in a fresh
clone of commit 64cd488 (the same files as run 018). ``signoff run
--release`` then ran once at each level in that clone, one at a time,
lane, Chase and top, each into a folder of its own
(build/signoff/release-NAME). The top's levels check read the lane's and
the Chase's whole runs of run 020. build/signoff-release links each level
to its release run.

2. Verdicts
===========

.. table:: Release runs

   ==========  ============  =======  ============================================
   Level       Verdict       Wall     Not applicable
   ==========  ============  =======  ============================================
   lane        SIGNOFF PASS  13 min   frozen, antenna, rebuilt, levels, faults
   Chase       SIGNOFF PASS  8 min    frozen, antenna, rebuilt, levels, faults
   top         SIGNOFF PASS  40 min   frozen, antenna, rebuilt, faults
   ==========  ============  =======  ============================================

The lock check passed at every level. ``record`` compared every figure
with runs/signoff.csv and passed (18, 18 and 19 items). The figures are
those of runs 018 and 020: lane setup +38.1 ps, hold +12.1 ps, 30.96 mW;
Chase +26.6 ps, +9.5 ps, 64.53 mW; top +23.9 ps, +11.3 ps, 200.88 mW. No
fault is listed in the configurations, so the faults check has nothing
to plant. The lane's release run overlapped a layout rebuild in another
folder for 13 minutes, which lengthened its wall time only.

3. Hand-off
===========

``make handoff HANDOFF_SIGNOFF=build/signoff-release HANDOFF_RUN=021-release``
in the same clone collected 14 files for each level and passed with no
problem at any level: every file that a release run read has the
checksum that the run recorded. The manifests name commit 64cd488 and
this run. The 42 files had the same sha256 as those of run 019. ``make
handoff-fault`` refused both damaged lane copies (a changed func SDC and
a missing TT SPEF).

4. After the release runs
=========================

Commit 5f0f426 moved settings that only one stage or only the floorplan
check reads out of flow/common.tcl, which every stage reads: the partition
outline and the tap settings into flow/levels.tcl, the channel and SLVT
limits into flow/check_floorplan.tcl. A rebuild of every level from
scratch in a separate folder gave the same sha256 for every database,
DEF, GDS, netlist, SPEF and view, and the floorplan checks on the routed
levels and their bad inputs gave the same results. No sign-off run was
made on that commit; the released layouts are those of 64cd488.
