.. ==========================================================================
.. release.rst : release notes of Ebro-FEC
.. ==========================================================================

=======================
Ebro-FEC release notes
=======================

Release 1.4
===========

What changed and why
--------------------

Release 1.4 is a new layout of every level from release 1.3's RTL. The
GDS of release 1.3 broke two groups of the design manual's rules in
places that the sign-off deck does not read: a V0 cut under an M1 wire
that the router laid across a cell's pin arm (rule V0.M1.AUX.3, the M1
over a cut exactly as wide as the cut across the M1), M1 wire ends 18 to
22 nm from the sides of cells' M1 and 25 nm from other ends (25 and
31 nm wanted), and M3 signal wires 21 nm beside the ends of the
grid's via pads, where the manual wants 25 nm from the end of an edge of
36 nm or less to a side (M1.S.2, which M2 and M3 follow). The deck reads
only a fifth of a large die's windows, and its M1 to M3 spacing rules let
gaps at short edges pass.

* Signals route from M2 up at every level; M1 holds only the access
  vias' pads, inside the pins.
* The M5 straps stand 0.309 um from the core's edge instead of 0.3, so
  that no track wire that the router may lay comes within 25 nm of a via
  pad's end (doc/floorplan.rst, section 5). At the Chase, the grid keeps
  the router off one M3 track beside each pad of the two VDD straps that
  it adds at rail ends (318 keep-outs).
* ``make layout-rules-NAME`` measures V0.M1.AUX.3 and the M1 to M3 gaps
  over the whole GDS of each level and is one of make signoff's own
  checks; it finds no marker at any level.

Verdicts
--------

``make signoff`` on a clean checkout of commit 30bc9ea with build/ empty
(run 037) built every level and gave SIGNOFF PASS at every level, and
every own check passed, the whole-die rule check and flat timing on the
signed-off parasitics among them. ``make release`` on the same clone
(75 minutes) then gave SIGNOFF PASS in the release run of
every level, passed flat timing on the release runs' parasitics (SS func
+8.4 ps, FF func hold +7.3 ps, every boundary row met), and collected the
hand-off of 14 files at each level into build/handoff and checked it. Its
four bad copies were refused.

.. table:: Release 1.3 against release 1.4

   ============================  ==================  ==================
   Figure                        1.3 (run 036)       1.4 (run 037)
   ============================  ==================  ==================
   lane setup, SS                +26.3 ps            +16.6 ps
   lane hold, FF                 +11.1 ps            +12.1 ps
   Chase setup, SS               +14.3 ps            +8.3 ps
   Chase hold, FF                +12.2 ps            +9.9 ps
   top setup, SS                 +64.0 ps            +31.8 ps
   top hold, FF                  +13.5 ps            +10.0 ps
   flat setup, SS func           +14.3 ps            +8.4 ps
   flat hold, FF func            +11.1 ps            +7.3 ps
   top cells placed              29,894              27,292
   top power, workload           202.7 mW            201.5 mW
   top static drop               1.69%               1.68%
   core_clk insertion, SS        511 ps              502 ps
   ============================  ==================  ==================

Every level's layout and views are new, so a parent must take release
1.4's views; the top's core_clk insertion delay is about 502 ps at SS and
273 ps at FF (doc/integration.rst, section 4.2). Without M1 wires the
partitions keep less setup margin than in release 1.3.

Still open
----------

* The points open at release 1.3 below stand.
* The deck's other rules are judged only in its sampled windows, and the
  rules that the sign-off command counts as broken by stock blocks too
  (the deck's M4 to M7 tip and run-length rules among them) nowhere.

Release 1.3
===========

What changed and why
--------------------

Release 1.3 is a new layout of every level with one repair of the register
block. A transfer whose address phase another subordinate ends while the
block is in its fabric reset now gets the two-cycle ERROR response at once,
during the reset, with ``ahb_hreadyout`` high in the second cycle, and has
no effect (doc/specification.rst, section 6.2). In release 1.2 the block
gave that ERROR only after the reset, and only if the core was out of
reset then. With both resets asserted, such a transfer ended OKAY with no
effect, so a write was lost. The two flops that give the response have no
reset and reload at every edge, so after power-up ``ahb_hreadyout`` and
``ahb_hresp`` are known from the second rising edge of ``ahb_hclk``.

The lane and the Chase are unchanged, and their layouts come out as in
release 1.2. The top's clock tree now holds at most 15 sinks a leaf,
because with the new flops the tree builder filled its leaves to 29 and
the registers came 100 ps later, which the reset pins' one-period bound
could not absorb (runs/035).

The documents now state once that scan covers every flop except the four
of the two reset synchronizers, and that this is a miss against the
requirements' full scan.

Verdicts
--------

``make signoff`` on a clean checkout of commit 55ca359 with build/ empty
(run 036) built every level and gave SIGNOFF PASS at every level, and
every own check passed, flat timing on the signed-off parasitics among
them. ``make release`` on the same clone (61 minutes) then gave SIGNOFF
PASS in the release run of every level, passed flat timing on the
release runs' parasitics (SS func +14.3 ps, FF func hold +11.1 ps, every
boundary row met), and collected the hand-off of 14 files at each level
into build/handoff and checked it. Its four bad copies were refused.

.. table:: Release 1.2 against release 1.3

   ============================  ==================  ==================
   Figure                        1.2 (run 034)       1.3 (run 036)
   ============================  ==================  ==================
   lane setup, SS                +26.3 ps            +26.3 ps
   lane hold, FF                 +11.1 ps            +11.1 ps
   Chase setup, SS               +14.3 ps            +14.3 ps
   Chase hold, FF                +12.2 ps            +12.2 ps
   top setup, SS                 +88.4 ps            +64.0 ps
   top hold, FF                  +12.4 ps            +13.5 ps
   flat setup, SS func           +14.3 ps            +14.3 ps
   flat hold, FF func            +11.1 ps            +11.1 ps
   top cells placed              29,164              29,894
   top power, workload           202.8 mW            202.7 mW
   top static drop               1.69%               1.69%
   core_clk insertion, SS        494 ps              511 ps
   ============================  ==================  ==================

The lane's and the Chase's views are those of release 1.2. The top's
layout and views are new, so a parent must take release 1.3's top views,
and its core_clk insertion delay is about 511 ps at SS (doc/integration.rst,
section 4.2).

Still open
----------

* The Chase search covers the row's 128 real positions, not the whole
  virtual row of the requirements (doc/specification.rst, section 10).
* The lane's outline is frozen at release 1.0's, which the credit change
  fills to 59.6% against the 54% at which it was sized.
* The four flops of the two reset synchronizers are off the scan chains,
  a miss against the requirements' full scan.
* A transfer whose data phase is under way when ``ahb_hresetn`` falls
  ends after the reset with an undefined response.
* The model's self-check fails one item (``race_traffic`` at eight
  credits), kept as a listed miss.
* From an unknown start the testbench fails in the four-state simulator,
  because ``dec_data`` is unknown there (doc/verification.rst, section 7).
  The two-state sign-off build passes.
* Sampled DRC windows, typical-only SRAM views and the partitions' Liberty
  views from the flow's extraction stand as in release 1.0.1.

Release 1.2
===========

What changed and why
--------------------

Release 1.2 is a new layout of every level from one set of sources, which
hold the eight flip credits of release 1.1 and the repairs below. The
credit ECO's patches and scripts are no longer part of the build; they run
at commit 10a0194.

* Fabric reset. The reset synchronizers' flops are now cleared by their
  pin, so each reset acts from the fall of its pin and only its release is
  synchronized. ``ahb_hreadyout`` falls with ``ahb_hresetn``, and a
  transfer presented as the pin falls is held in its address phase and
  carried out after the reset. Before, the block took address phases for
  two more fabric edges and then answered them OKAY with another
  register's data. A transfer whose address phase another subordinate
  ends during the fabric reset now gets an ERROR response after the reset
  (doc/specification.rst, section 6.2), and the block takes an address
  phase from its first cycle out of reset.
* The Chase's ``result_latency`` assertion no longer fires after a core
  reset of minimum length; it follows a start only once 16 cycles out of
  reset lie behind it.
* The Chase's sign-off no longer leaves 32 engine registers out of its RTL
  comparison. They differed because four valid bits of the engine were
  named in opposite orders by the RTL's reader and by synthesis (runs/032);
  they are now a packed vector.
* The lane keeps release 1.0's outline (210 rows, 13,349 um2), which the
  credit change fills to 59.6% at the floorplan.
* Placement leaves every port net on its buffer, so later repair cannot
  move a load onto it (runs/033).

Verdicts
--------

``make signoff`` on a clean checkout of commit c1e5dd3, after the layout
targets had built every level from the RTL (run 034), gave SIGNOFF PASS at
every level, and every own check passed, flat timing on the signed-off
parasitics among them. ``make release`` on the same clone (66 minutes)
then gave SIGNOFF PASS in the release run of every level, passed flat
timing on the release runs' parasitics (SS func +14.3 ps, FF func hold
+11.1 ps, every boundary row met), and collected the hand-off of 14 files
at each level into build/handoff and checked it; its four bad copies were
refused.

.. table:: Release 1.1 against release 1.2

   ============================  ==================  ==================
   Figure                        1.1 (run 031)       1.2 (run 034)
   ============================  ==================  ==================
   lane setup, SS                +0.85 ps            +26.3 ps
   lane hold, FF                 +4.8 ps             +11.1 ps
   Chase setup, SS               +26.6 ps            +14.3 ps
   Chase hold, FF                +9.5 ps             +12.2 ps
   top setup, SS                 +23.9 ps            +88.4 ps
   top hold, FF                  +11.3 ps            +12.4 ps
   flat setup, SS func           +1.0 ps             +14.3 ps
   flat hold, FF func            +4.8 ps             +11.1 ps
   lane cells placed             76,554              70,257
   lane routed utilization       72.0%               67.7%
   lane power, workload          31.6 mW             31.3 mW
   top power, workload           203.5 mW            202.8 mW
   lane static drop              0.78%               0.67%
   top static drop               1.70%               1.69%
   held decodes, workload        54                  54
   ============================  ==================  ==================

The top's outline, pins, floorplan and port budgets are those of release
1.0. Its layout and the partitions' views are new, so a parent must take
release 1.2's views, and its core_clk insertion delay is about 494 ps at
SS (doc/integration.rst, section 4.2).

Still open
----------

* The Chase search covers the row's 128 real positions, not the whole
  virtual row of the requirements (doc/specification.rst, section 10).
* The lane's outline is frozen at release 1.0's, which the credit change
  fills to 59.6% against the 54% at which it was sized.
* A transfer that another subordinate ends during the fabric reset gets an
  undefined response if the core is also in reset then.
* The model's self-check fails one item (``race_traffic`` at eight
  credits), kept as a listed miss.
* Sampled DRC windows, typical-only SRAM views and the partitions' Liberty
  views from the flow's extraction stand as in release 1.0.1.

Release 1.1
===========

What changed and why
--------------------

Release 1.1 is the credit ECO: eight flip credits and eight queue entries
for each pair of lanes (doc/specification.rst, sections 3.2 and 4.10),
made as an ECO on release 1.0. Release 1.0 held decodes for credits from an input error
rate of about 0.05%, while the read-modify-write bandwidth was never more
than 54% used; release 1.1 holds them from about 0.3%, and the sustained
workload holds 54 decodes instead of 655. The ports of the lane and the
top keep their widths: a credit return of more than seven is spread over
two cycles.

The RTL, model, testbench and case changes are patches in eco/, applied
to a copy. The lane is built by script on release 1.0's routed database:
the changed registers' cones are carried in, dead logic swept, new cells
placed around the kept ones, the lane routed again and repaired, and a
last stage holds each port to its release 1.0 timing plus what release
1.0's top had in hand through it (runs/025 to 030). The top keeps release
1.0's layout, byte for byte, with the ECO lane's views and GDS. The Chase
does not change. Release 1.0's files are unchanged, and ``make signoff``
rebuilds both releases.

Verdicts
--------

``make signoff`` from a clean checkout of commit 335cea9 with build/ empty
(run 031) rebuilt release 1.0, which gave SIGNOFF PASS at every level again
with every own check passing, and then built and signed off the ECO.

.. table:: Whole runs of release 1.1, run 031

   ==================  ============  ==========================================
   Level               Verdict       Main figures
   ==================  ============  ==========================================
   ``ebro_lane_eco``   SIGNOFF PASS  setup +0.85 ps, hold +4.8 ps, 31.6 mW
   ``ebro_chase``      SIGNOFF PASS  release 1.0's run
   ``ebro_fec_eco``    SIGNOFF OPEN  setup +23.9 ps, hold +11.3 ps, 203.5 mW;
                                     ``frozen`` open on a ``tool:`` row
   ==================  ============  ==========================================

Every ECO own check passed: the scan flush and the reset from an unknown
state on the ECO's routed netlists, flat timing on the ECO's sign-off
parasitics (SS func +1.0 ps, FF func hold +4.8 ps, every boundary row
met), the top's DEF against release 1.0's and the plan check's changed
cell, with their bad inputs refused.

``make release-1.1`` on the same clone (60 minutes) then made the release
runs, flat timing on their parasitics and the hand-off. The release runs
of the ECO lane and the Chase gave SIGNOFF PASS. The ECO top's release run
passed 30 checks and failed ``frozen`` alone: a release run allows nothing
open, and that check's ``tool:`` row stays open. Flat timing on the release
runs' parasitics passed every session and boundary row (SS func +1.0 ps,
FF func hold +4.8 ps). The hand-off collected 14 files at each level into
build/handoff-1.1, the lane and the top from the ECO and the Chase from
release 1.0, each with its release run's SPEF files, and passed its check;
its four bad copies were refused (runs/031).

.. table:: Release 1.0 against release 1.1

   ============================  ==================  ==================
   Figure                        1.0 (run 023)       1.1 (run 031)
   ============================  ==================  ==================
   lane setup, SS                +38.1 ps            +0.85 ps
   lane hold, FF                 +12.1 ps            +4.8 ps
   top setup, SS                 +23.9 ps            +23.9 ps
   top hold, FF                  +11.3 ps            +11.3 ps
   flat setup, SS func           +7.3 ps             +1.0 ps
   flat hold, FF func            +7.8 ps             +4.8 ps
   lane cells placed             62,626              76,554
   lane routed utilization       61.3%               72.0%
   lane power, workload          31.0 mW             31.6 mW
   top power, workload           200.9 mW            203.5 mW
   lane static drop              0.76%               0.78%
   top static drop               1.67%               1.70%
   held decodes, workload        655                 54
   ============================  ==================  ==================

Still open
----------

* The ECO top's ``frozen`` check stops with "frozen.start is the final
  layout itself", because the top's final DEF is release 1.0's byte for
  byte. It stays in signoff/pending as a ``tool:`` row, and ``make
  eco-top-same`` compares the two files in its place. A release run, which
  allows nothing open, fails at the top on that row.
* The lane's ports are held to release 1.0's top, as its layout tool times
  it, less 10 ps. A top other than release 1.0's must be timed on release
  1.1's views (doc/integration.rst, section 1.3).
* The ECO model's self-check fails one item at eight credits
  (``race_traffic``), kept as a listed miss.
* The points of release 1.0.1 and 1.0 below stand.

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
