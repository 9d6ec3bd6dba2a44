.. ==========================================================================
.. release.rst : release notes of Ebro-FEC
.. ==========================================================================

=======================
Ebro-FEC release notes
=======================

Release 1.1 (not released)
==========================

Release 1.1 is the credit ECO: eight flip credits and eight queue entries
for each pair of lanes (doc/specification.rst, section 11), made as an ECO
on release 1.0. The RTL, model, testbench and case changes are patches in
eco/, applied to a copy, and the lane is built by a script on release
1.0's routed database (runs/025 to 029). Release 1.0's files are unchanged.

It is not released. ``make signoff`` from a clean checkout of commit
c879978 (run 029) rebuilt release 1.0, which passed again at every level,
and then built and signed off the ECO. The ECO lane meets every limit and
goal (setup +0.85 ps at SS, hold +4.9 ps at FF, clock slew 45.1 ps) but the
mutants bar, at 25 of 30 in that run. The cases ``pick_share_age`` and
``chase_race_reopen``, added after it, bring the mutants check to 26 of
30, and the lane's whole run on the same layout then gave SIGNOFF PASS
(run 029, section 3). The sustained workload holds 54
decodes, against 655 in release 1.0.

The ECO top misses setup by 19.3 ps at SS on one path, from
``u_lane3/dec_data[19]`` to the output spine (flat timing -4.2 ps). The
ECO lane meets its own output budget for that pin with 117 ps to spare,
but its clock-to-output is 150 ps later than release 1.0's, and the top's
frozen route of that path takes more than the budget leaves it. The
ECO's repairs of the lane must therefore keep the release's port timing,
not only the budgets. signoff/pending lists every miss.

Release 1.0.1
=============

What changed and why
--------------------

Release 1.0.1 changes how the design is judged and what is handed off,
not the design: its RTL and layouts are those of release 1.0, file for
file (the same sha256 for every database, DEF, GDS, netlist and partition
view). Of the 42 hand-off files, the nine SPEF files and the top's three
Liberty views changed; the other 30 are release 1.0's, byte for byte.

* Flat timing, the judge of the central requirement that the one lane
  constraint set holds at every instance, read the layout flow's SPEF,
  extracted without cut resistances, while the sign-off's extraction sets
  them. It now reads, for every level, the netlist and each corner's SPEF
  of the level's whole sign-off run, and fails when a run is missing,
  partial, of another level or of another layout, or lacks a file
  (flow/flat_runs.py). The flow's SPEF serves in-flow estimates only
  (``FLAT_FROM=flow``).
* The hand-off delivered SPEF files that the flow extracted again. It now
  delivers, for each level and corner, the SPEF of the sign-off run that
  the manifest names, and refuses a SPEF that differs from that run's
  file. The sign-off run writes one file for SS, TT and FF: the kit's
  extraction rules hold one process model, with the cut resistances set,
  so the corner names do not stand for three RC models. The top's Liberty
  views are timed on the top's signed-off SPEF.
* runs/runs.csv gives the signed worst setup and hold slack of every row,
  with the source of each figure; met rows whose reports are gone are
  marked ``not kept``.
* ``make release`` runs the three release runs, flat timing on their
  parasitics and the hand-off.

Verdicts
--------

``make signoff`` from a clean checkout of commit aa7a579 with build/
empty gave SIGNOFF PASS at every level, with every own check passing,
flat timing on the signed-off parasitics among them (runs/023).
``make release`` on the same clone then gave SIGNOFF PASS in every
release run, passed flat timing on the release runs' parasitics, and
collected and checked the hand-off (runs/024). The figures of the levels
are those of release 1.0.

.. table:: Flat timing, release 1.0 against release 1.0.1

   ==========================  =================  =================
   Figure                      1.0 (flow SPEF)    1.0.1 (sign-off)
   ==========================  =================  =================
   SS func worst setup         +8.0 ps            +7.3 ps
   worst lane group, SS setup  +53.2 ps           +69.2 ps
   FF func worst hold          +9.7 ps            +7.8 ps
   worst boundary hold         +36.9 ps           +38.0 ps
   ==========================  =================  =================

On the same layouts the sign-off extraction gives 5 to 8% less wire
capacitance and 1 to 2% more resistance; the worst flat slacks move by
at most 2.7 ps, and none goes negative (runs/022).

Still open
----------

The points listed for release 1.0 below stand: sampled DRC windows,
typical-only SRAM views, flat timing as the only judge of paths across a
partition boundary, and the design's known limitations. The partitions'
Liberty views, which the top was built and signed off with, are still
written from the flow's extraction.

Release 1.0
===========

1. Delivery
-----------

Release 1.0 of Ebro-FEC is the hardened top ``ebro_fec`` in ASAP7, with
four instances of the lane partition and one of the Chase partition,
built from the RTL frozen at commit 1340ed7 by the scripts of commit
64cd488. Its layouts are the same, file for file, as those that the
scripts of commit 8cec0ca built. ``make handoff`` collects the views of each level into
build/handoff/NAME, as doc/integration.rst describes them.

.. table:: Views of each level

   ==============  ===============================================================
   Level           Views
   ==============  ===============================================================
   ``ebro_fec``    GDS with both partitions merged, DEF, routed netlist, LEF,
                   Liberty at SS, TT and FF, SPEF at each corner, SDC by mode
   ``ebro_lane``   GDS, DEF, routed netlist, LEF abstract, Liberty at SS, TT
                   and FF, SPEF at each corner, the one lane SDC of all four
                   instances
   ``ebro_chase``  the same, with the Chase's own SDC
   ==============  ===============================================================

Each folder carries a manifest with the size and sha256 of every file, the
commit and the run. The files that the sign-off runs read are checked
against the checksums those runs recorded (``make handoff``).

2. Verdicts
-----------

``make signoff`` from a clean checkout gave SIGNOFF PASS at every level,
with every own check passing (runs/020, commit 64cd488, the same layouts
and figures as runs/018). The release runs, ``signoff run --release`` at
each level on the same layouts, are given below (runs/021).

.. table:: Release runs

   ==============  ============  ==========================================
   Level           Verdict       Main figures
   ==============  ============  ==========================================
   ``ebro_lane``   SIGNOFF PASS  setup +38.1 ps, hold +12.1 ps, 30.96 mW
   ``ebro_chase``  SIGNOFF PASS  setup +26.6 ps, hold +9.5 ps, 64.53 mW
   ``ebro_fec``    SIGNOFF PASS  setup +23.9 ps, hold +11.3 ps, 200.88 mW
   ==============  ============  ==========================================

3. Open items and limitations
-----------------------------

No item of the sign-off is open. The points below were not checked, or
rest on estimates:

* The register files and banks have a typical view only, so timing,
  power and IR figures are estimates.
* The DRC deck ran on a sample of windows, about a fifth of each die.
* Hold across a partition boundary and paths through a partition are
  judged by the project's flat timing, not by the sign-off.

The design itself has these known limitations, which are facts of the
frozen RTL and not misses of the sign-off:

* Decodes are held from an input error rate of about 0.05%, caused by
  flip credits (doc/model.rst, section 7.3). The decoded error rate
  against the input error rate is given in doc/model.rst, section 7.1.
* Most Chase results are dropped, so the Chase gains little.
* The lane is about 2.5 times its planned size, because the syndrome
  array absorbs eight records a cycle into every row.
