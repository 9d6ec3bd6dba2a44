.. ==========================================================================
.. 022-signoff-parasitics.rst : flat timing on the sign-off parasitics
.. ==========================================================================

===================================================
Run 022: flat timing on the signed-off parasitics
===================================================

1. Inputs
=========

Release 1.0's flat figures (runs 018 and 020: SS func +8.0 ps at
``u_chase`` ``scan_out``, +53.2 ps at the worst lane group, FF hold
+9.7 ps) were timed on each level's ``build/pnr/NAME/final.spef``, which
the layout flow extracts without cut resistances. The sign-off command's
extraction sets them. From commit aa7a579 on, ``make flat-timing`` reads
for every level the netlist and the SPEF of each corner that the level's
whole sign-off run wrote and timed (``FLAT_SIGNOFF/NAME/layout/final.v``
and ``parasitics/CORNER.spef``), after ``flow/flat_runs.py`` has checked
that each run is whole, of that level, and made on the layout now in
build/pnr.

Both runs below timed release 1.0's layouts in the working build: the
GDS and DEF of every level have the sha256 of run 021's (the reference
list of the previous rebuilds). Commands:

* before: ``make flat-timing FLAT_FROM=flow FLAT_JOBS=4`` (build/flat/flow),
  the flow's netlists and SPEF, as release 1.0 timed them. Its boundary
  table and verdict are byte for byte those of the release 1.0 flat run.
* after: ``make flat-timing FLAT_SIGNOFF=build/signoff-release
  FLAT_OUT=build/flat/release FLAT_JOBS=4``, the files of run 019's release
  runs of the same layouts (the SPEF of every level equal to the whole
  runs' files but for the date line). ``make flat-timing`` on the whole
  runs gave the same boundary table and verdict.

Each session took 14 to 16 s and at most 2.2 GB on 4 threads; the
sign-off netlists hold no tap or filler cells, so they link without
empty boxes (2.1 GB against 3.7 GB on the flow's netlists).

2. Verdict
==========

The flat timing passes in both modes at SS and FF on the signed-off
parasitics: every session and every boundary row meets setup and hold,
no loaded net is unannotated, and the excused ``none`` rows are the same
52 as before (``lane_id``, and ``rst_n`` in shift).

.. table:: Flat figures of release 1.0's layouts

   ==========================  ===============  ===============  ======
   Figure                      Flow SPEF        Sign-off SPEF    Change
   ==========================  ===============  ===============  ======
   SS func worst setup         +8.0 ps          +7.3 ps          -0.7
   worst lane group, SS setup  +53.2 ps         +69.2 ps         +16.0
   FF func worst hold          +9.7 ps          +7.8 ps          -1.9
   worst boundary hold         +36.9 ps         +38.0 ps         +1.1
   SS shift worst hold         +25.2 ps         +22.5 ps         -2.7
   ==========================  ===============  ===============  ======

The worst lane group is ``u_lane3`` ``flip_in_*`` on both, and the worst
boundary hold ``u_lane3`` ``scan_in``.

No slack went negative, so nothing was repaired and no level was signed
off again for this change.

3. The two extractions
======================

``python3 flow/spef_totals.py`` on the flow's and the release runs' SS
files:

.. table:: Wire totals of each level

   ==========  ==========  ==========  ========  ===========  ===========  ========
   Level       C flow pF   C sign-off  Change    R flow kohm  R sign-off   Change
   ==========  ==========  ==========  ========  ===========  ===========  ========
   lane        84.49       78.17       -7.5%     21,388       21,792       +1.9%
   Chase       81.94       77.77       -5.1%     14,665       14,884       +1.5%
   top         62.31       58.91       -5.5%     10,946       11,081       +1.2%
   ==========  ==========  ==========  ========  ===========  ===========  ========

The sign-off extraction gives 5 to 8% less wire capacitance and, with
the cut resistances, 1 to 2% more resistance. Its SPEF also merges
nodes: 9 to 30% fewer resistor segments. Paths whose delay is mostly
wire load (the banks' address and write-data pins, port buffers) gain
slack; the worst paths move little:

* SS func, ``u_chase`` scan chain to ``scan_out[35]``: the data arrival is
  the same (1,101.3 ps) on both. The required time falls 0.7 ps, because
  the top's output delay is set from the mean arrival of the registers
  (``at_mean_arrival``), and the register it takes moved from ``u_lane0``
  to ``u_lane2``, whose clock arrives 0.5 ps earlier with 0.2 ps less
  pessimism removed.
* FF func, the top's input register ``u_input.west_data[304]``: its data
  arrives 1.6 ps later on the signed-off parasitics (the input's
  reference register 2.3 ps later, the hold buffers 0.7 ps faster), its
  capture clock through the top's tree 3.8 ps later, and its library hold
  time is 0.3 ps shorter. The hold slack falls 1.9 ps.
* Over the 315 to 364 endpoints that both runs list for each session and
  check, the mean change is between -1.5 ps and +7.6 ps; the largest is
  +19.9 ps (SS func setup) and -19.3 ps (hold) in func, -48.0 ps in SS
  shift setup, where the slack is above 5 ns.

4. Hand-off files on the signed-off parasitics
==============================================

* The netlists that the hand-off delivers (``build/pnr/NAME/final.v``,
  with tap and filler cells) and the signed-off SPEF annotate every
  loaded net: ``make flat-timing`` with ``FLAT_NETLIST_NAME`` set to those
  netlists (build/flat/pnr-netlists) gave the same boundary table and
  session figures as the run above.
* ``make handoff HANDOFF_SIGNOFF=build/signoff-release`` into a scratch
  folder collected 14 files a level and passed at every level; every SPEF
  row names its sign-off run's file and reads ``parasitics same``. The
  top's Liberty sessions found no loaded driver without parasitics (38
  drivers without load). The top's SS Liberty differs from release 1.0's
  only in its figures, by the changed wire load. ``make handoff-fault``
  refused the changed SDC, the missing SPEF and the changed SPEF with a
  matching manifest row, and the Liberty session stopped on the top SPEF
  cut to half its nets (15,234 loaded drivers unannotated).
* ``make flat-runs-fault`` took the good run and refused the six bad ones.
  ``make flat-timing-fault`` on the signed-off Chase SPEF cut to half its
  nets failed every session on 16,205 unannotated nets of ``u_chase``.

5. Run table
============

runs/runs.csv now gives ``wns_ps`` and ``hold_ps`` as the signed worst
setup and hold slack of each row, where release 1.0 wrote 0.0 for every
met setup. A new last column, ``slack_from``, names the source of each
row's figures: a sign-off report still at hand (run 019's release runs
in the working build), runs/signoff.csv (the figures of runs 018, 020 and
021, which their record checks found equal), the flat rerun of this run
on the same files (``flat report, same files rerun``: the flat rows of
runs 018 and 020), the run's own record where its text or tables give the
figure for that row, or ``as recorded`` for a row that already held a
signed figure. Fourteen met rows of runs 010, 012, 016 and 017 have no
report and no figure left: their ``wns_ps`` is empty and they are marked
``not kept``. The Chase row of run 001 takes the one Chase figure of its
record, which does not say which of its two placements it belongs to.

6. Tables
=========

The tables below are generated (``python3 flow/flat_compare.py
build/flat/flow build/flat/release TITLE runs/022-flat-compare.rst``).

.. include:: 022-flat-compare.rst
