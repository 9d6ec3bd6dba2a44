.. ==========================================================================
.. 007-layout-checks.rst : placement check, CI target and early sign-off
.. ==========================================================================

=============================================
Run 007: placement check and early sign-off
=============================================

1. Placement check
==================

``make pnr-ci`` takes the lane through placement, writes its DEF and runs
``flow/check_place.tcl`` and ``flow/check_floorplan.tcl`` on the placed
database. The placement check reads the SDC in a session that stops on
any constraint that matches nothing, and fails on illegal cells, a macro
that is not fixed, off the manufacturing grid or the site columns, outside
the core or within a halo of another, an open supply pin or grid shape,
and an unconstrained endpoint, unclocked register or loop.

The check was seen to fail on a copy of the placed lane with two register
files laid over each other, one cell without its VDD pin and one flop
without its clock, and on the lane constraints with one that names a port
that does not exist (``make pnr-check-faults``):

::

   check cells          FAIL  legal placement DPL-0033
   check macros         FAIL  2 macros, misplaced: ... within a halo: {u_buffer.g_half\[0\].u_ram.u_ram/u_buffer.g_half\[1\].u_ram.u_ram}
   check supplies       FAIL  unconnected supply pins 1, every grid shape joined 1
   [ERROR STA-9762] check_setup: 1 unclocked register/latch pin(s), first a_beat[1]$_DFF_P_/CLK.
   [ERROR STA-0366] port 'lane_number' not found. Near it: lane_id[0] lane_id[1].

On the real placements it found the macros off the site columns of
run 005, and at the top two faults:

::

   [ERROR PSM-0025] VDD does not contain any terminals
   [ERROR STA-3793] tied pins may make gates within a model switch as one, unseen here: u_lane0/lane_id[0], ...

The top's grid had no supply pins, so the parent would have had nothing
to connect to. Its M9 straps are now the pins, and the floorplan check
asks for them at every level. The warning on the tied ``lane_id`` pins is
let pass at the top only, because the pins are tied by design. On the
last placement of each level the placement check passes, with the
following lines for the lane:

::

   check cells          PASS  legal placement
   check macros         PASS  2 macros, misplaced: , within a halo:
   check supplies       PASS  unconnected supply pins 0, every grid shape joined 1
   check constrained    PASS  every endpoint timed, every register clocked, no loop

2. Early sign-off
=================

``make signoff-early`` runs ``signoff run --early`` on every level. The
verdicts on the placed DEF of each level are given below.

.. table:: Early sign-off on the placed levels

   ===========  ==================  ==============================================
   Level        Verdict             Failed items
   ===========  ==================  ==============================================
   ebro_lane    SIGNOFF FAIL        sdc: input_delay/shift, output_delay/shift
   ebro_chase   SIGNOFF FAIL        sdc: input_delay/shift, output_delay/shift
   ebro_fec     SIGNOFF PARTIAL     none
   ===========  ==================  ==============================================

Both partitions fail for one cause. The shift-mode SDC sets the same port
delays as the functional one, but the ``[[timing.port]]`` rows of
``signoff/ebro_lane.toml`` and ``signoff/ebro_chase.toml`` name only the
functional mode for every port other than the scan ports:

::

   fail input_delay/shift: rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0.2] ns as written at SS); ...

Before those rows were added, every level also failed in functional mode
on the same check. Lock, placement (taps), exceptions and constrained
passed on every level. The lane takes about three minutes and the Chase
and the top about a minute and a half each.

3. Not checked
==============

The floorplan check reads the placed database that is written together
with the DEF, not the DEF itself, because the sized utilization is kept as
a property of the database. The top's early run used the partitions'
views of this round, and the top was not run early from its netlist.
