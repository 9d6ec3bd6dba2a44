.. ==========================================================================
.. 019-release.rst : release runs and hand-off views of release 1.0
.. ==========================================================================

==================================
Run 019: release runs and hand-off
==================================

1. Inputs
=========

The layouts are those of run 018. The working build of commit c5de738
held the same GDS, DEF and routed netlists as the clean build of run 018
(equal sha256), and the commits since 8cec0ca change only documents and
picture scripts, nothing that ``make signoff`` builds. ``signoff run
--release`` then ran once at each level, one at a time, lane, Chase and
top, in the working checkout, where the lock check has its locked folder.
The top's levels check read the lane's whole run of run 017 (PASS, on the
same GDS) and the Chase's release run.

2. Verdicts
===========

The verdicts are given below.

.. table:: Release runs

   ==========  ============  =======  ============================================
   Level       Verdict       Wall     Not applicable
   ==========  ============  =======  ============================================
   lane        SIGNOFF PASS  11 min   frozen, antenna, rebuilt, levels, faults
   Chase       SIGNOFF PASS  7 min    frozen, antenna, rebuilt, levels, faults
   top         SIGNOFF PASS  40 min   frozen, antenna, rebuilt, faults
   ==========  ============  =======  ============================================

Every figure equalled that of run 018 but the simulator's run time. The
lock check passed at every level (in the clean clone of run 018 it was
N/A, for want of the locked folder). No fault is listed in the
configurations, so the faults check has nothing to plant. The project's
own bad inputs run in ``make signoff``.

3. Hand-off
===========

``make handoff HANDOFF_SIGNOFF=build/signoff-release HANDOFF_RUN=019-release``
collected 14 files for each level (GDS, DEF, routed netlist, LEF, Liberty
at SS, TT and FF, SPEF at each corner, and the SDC files) and passed
with no problem at any level: every file that a release run read (GDS,
DEF, the mode SDCs, and for the top the partitions' LEF, Liberty and
GDS) has the checksum that the run recorded. build/signoff-release links
each level to its release run. The manifests name the commit of the
collection and this run. The netlists, the SPEF files and the top's own
LEF and Liberty are read by no sign-off run, so only the manifest ties
them to the routed database they were written from. ``make
handoff-fault`` refused both damaged lane copies (a changed func SDC and
a missing TT SPEF).

``make handoff`` also ran in the clean clone of run 018 (commit 8cec0ca),
against that run's reports, and passed at every level. Its 42 files had
the same sha256 as those collected in the working checkout.

The release is commit 8cec0ca's layouts, with the documents and records
of the commits that follow it.

4. After the release runs
=========================

The reset bench then took its test-port ties from tb/idle_ports.svh,
which the scan bench shares, instead of three copies. ``make reset-x
scan-shift sim-faults`` passed again on the same routed netlists: reset
from X at every level and on the RTL, the flush of every chain, and both
bad inputs refused. No sign-off run reads this bench.
