.. ==========================================================================
.. 027-credit-eco-layout.rst : credit ECO on the routed lane
.. ==========================================================================

=========================================
Run 027: credit ECO on the routed lane
=========================================

1. Change
=========

This run makes the credit ECO's RTL fit the lane's size limit and builds
the ECO from release 1.0's routed lane database. Release 1.0's RTL, flow
scripts and databases are unchanged, and ``make pnr`` still rebuilds them.

* eco/rtl.patch: the flip queue pick runs in two levels (ebro_lane_pick.sv),
  the flip mask is the XOR of four-entry groups whose duplicate check spans
  the group, and the allocation, credit sum and commit unit were
  restructured for depth. Every register and its next-state function are
  those of the first patch (run 025), proved by the equivalence checker,
  netlist against netlist with registers paired.
* eco/tb.patch: the testbench prints ``FIGURE held_decodes`` for the
  sustained workload, and the ECO's sign-off files hold the ECO's goals.
* flow/eco_plan.py, flow/eco_place.tcl, flow/eco_route.tcl and
  flow/eco_settings.tcl with tools/eco_pnr.mk: ``make eco-lane``,
  ``eco-views`` and ``eco-top``.

2. Size and synthesis
=====================

The table gives the lane's synthesis (``make eco-synth``, same script and
seed as release 1.0) for each step of the patch.

.. table:: ECO lane synthesis

   =====================================  =======  ===================
   RTL                                    Cells    Estimate (FLOW-040)
   =====================================  =======  ===================
   release 1.0                            52,119   -6 ps
   first patch (run 025)                  67,585   -148 ps
   two-level pick (not landed)            66,847   -60 ps
   XOR mask in groups of four, 45bce12    59,408   -166 ps
   allocation, credit and commit depth    59,644   -39 ps
   =====================================  =======  ===================

The size limit of 63,000 cells is met. The estimate is noisy: the same
script at four other seeds gave -96 to -171 ps for release 1.0's RTL and
-69 to -179 ps for the last patch. ``make eco-equiv`` passes on the last
patch (EQUIVALENT, exit 0).

3. Layout ECO
=============

The plan compares release 1.0's routed netlist with the ECO's synthesized
one. Registers, clock gates and the register files are matched by name. An
endpoint (a data pin of one of them, or an output port) whose function
differs, or that is new, is changed, and its fan-in cone is carried over
from the ECO's netlist. Random patterns propose which endpoints keep their
function and which nets of the layout can stand for nets of the cones.
The equivalence checker then compares both sets as two modules of logic, and only what it
proves is kept. The edited netlist is checked against the ECO's with
registers paired, where only the eight ``scan_out`` ports may differ.

.. table:: What the plan check found

   ==============================================  =========================
   Attempt                                         Result
   ==============================================  =========================
   patterns alone, nets of the layout reused       sign-off equiv: 377 of
                                                   6,311 registers differ
   patterns alone, no reuse                        62 registers differ, and
                                                   global routing overflows
   proposals proved equivalent                     293 of 30,075 points
                                                   refused (end of run);
                                                   sign-off equiv passes at
                                                   placement
   ==============================================  =========================

The stage then removes the unused logic, places the new cells with every
old cell locked, gives each new flop the clock leaf of the nearest flop on
the free-running tree (27 new flops had first been hung behind clock
gates), gives each new clock gate the clock net of the nearest old gate and
one BUFx8 for its entry, and stitches each new flop into a chain behind its
nearest flop.

Routing only the touched nets left 28% of the lane over capacity, because
the kept wires held the tracks, and detailed routing swung between 27,000
and 37,000 violations after 20 passes. Every signal net is therefore
routed again around the kept clock wires (``eco_reroute all``).

4. Placement and routing
========================

The first placements ended with detailed routing stalled right of the
register files (x 132 to 170 um), where the new queue logic meets the
release's locked merge and record logic. Two causes were found there and
mended in flow/eco_settings.tcl: setup repair before routing rebuilt 913
cones and put 1,861 new cells into that area (``-skip_pin_swap`` keeps the
cones' logic), and the placer aimed the new cells' routes at full
capacity (density 0.75, ``-routability_target_rc_metric 0.9``). Padding
the new cells pushed them into the channel beside the register files and
was left out. The table follows one plan through these steps.

.. table:: Global routes of the ECO placement

   ====================================  =======  ==============  ======================
   Placement                             Slack    Tracks > 115%   Detailed routing
   ====================================  =======  ==============  ======================
   density 0.8, cones rebuilt            -285 ps  27,059          stalled at 45,000
   density 0.8, cones kept               -220 ps  14,619          3,493 left, stopped
   density 0.75, routes aimed at 90%     -190 ps  none over        0 violations
   ====================================  =======  ==============  ======================

Cells added as the plan made them were first given bare brackets in their
names, while the database escapes them. Sign-off's extraction then read
1,171 nets on their pins as partial, and the scan inputs behind new flops
failed hold. The names are now escaped as the database keeps them.

5. Results
==========

The layouts and sign-off runs below were made from the tree of commit
17d98c5. The lane's whole sign-off run (``signoff run
signoff/ebro_lane_eco.toml --record``, 13 minutes) gives SIGNOFF FAIL: 25 checks pass, and slack,
clocks and electrical fail. mutants is open on its pending row. The table
compares it with release 1.0's lane (run 023).

.. table:: Lane, release 1.0 against the credit ECO

   ============================  ===================  ======================================
   Figure                        Release 1.0 (023)    Credit ECO (027)
   ============================  ===================  ======================================
   synthesized cells             52,117               59,642
   cells added, removed                               23,825 added, 11,092 removed
   cells resized, moved                               9 resized, 58 moved
   nets routed again                                  72,383 (every signal net)
   cell area                     7,197.7 um2          8,494.7 um2
   utilization (flow, routed)    61%                  71%
   setup, SS func                +38.1 ps             -162.2 ps, 807 of 12,801 endpoints
   hold, FF                      +12.1 ps             -1.5 ps, one scan input
   clock slew, TT                                     73.4 ps on 23 flops (limit 60)
   slew on scan enables, SS                           0.410 ns on 53 pins (limit 0.32)
   static drop                   0.76%                0.76%
   power, workload, TT           31.0 mW              32.0 mW
   held decodes, workload        655                  54 (goal at most 65)
   output bits a cycle           256                  256
   equiv, rtl, frozen, lvs, drc  pass                 pass
   mutants                       26 of 30             24 of 30 (open)
   ============================  ===================  ======================================

The worst setup path runs from the input record register ``in_record[49]``
to ``u_record_merge.race_credit[3]``; the new flip queue's credit and
arrival paths follow it. After setup repair at placement the flow read -6.9 ps
(LPN-0116), and -190 ps once the nets had global routes, so most of the
miss is wire that the locked cells force around the new logic. The hold miss, the clock slews and the scan-enable
slews are the routed repair's: its rounds in this layout were taken back
when their routing did not close.

The scan flush passes on the ECO lane (8 chains, 6,311 flops, lengths 742
to 938) and on the top with the ECO lanes (44 of 44 chains), and the reset
from an unknown state passes on the lane, the top and the ECO's RTL
(``make eco-scan-shift``, ``make eco-reset-x``).

6. Top
======

The lane keeps its outline, pins and ports, so the top keeps release
1.0's routed database, and only its last stage runs again with the ECO
lane's LEF, Liberty views and GDS (``make eco-top``). The flow reads the
top as met (setup slack positive, hold +12.2 ps at FF), and its final DEF
equals release 1.0's byte for byte (``make eco-top-same``).

The top's whole sign-off run (``signoff run signoff/ebro_fec_eco.toml
--record``) fails slack on the ECO lane's view: its clock pin's minimum
period is missed by 179.6 ps at SS, the lane's own setup miss seen from
the top. The ``frozen`` check stops on a start equal to the final layout,
which stands in signoff/pending as a ``tool:`` row, and ``levels`` fails
because the lane's run fails. The other 27 checks pass, DRC on its
sampled windows among them (45 minutes in all). The top's own paths keep
release 1.0's slack (setup +23.9 ps, hold +11.3 ps). Power is 205.2 mW
(release 1.0: 200.9 mW) and the static drop 1.73% (1.67%).

Flat timing on the three sign-off runs (``make eco-flat``, the ECO's lane
and top runs with release 1.0's Chase run) annotates every net and gives
the table below. The lane's own misses come through at every instance,
and every boundary group of every lane and of the Chase meets setup and
hold: the worst boundary rows are +27.2 ps of setup (u_chase
``scan_out``, SS func) and +38.3 ps of hold (u_lane3 ``scan_in``, FF
func).

.. table:: Flat timing on the ECO's sign-off parasitics

   ==========  ===========  ==========
   Session     Setup        Hold
   ==========  ===========  ==========
   SS func     -162.3 ps    +19.7 ps
   SS shift    +5321.2 ps   +19.7 ps
   FF func     +268.8 ps    -1.4 ps
   FF shift    +5606.9 ps   -1.4 ps
   ==========  ===========  ==========

7. Not done
===========

* The ECO lane misses setup, and no layout step of this run closes a miss
  of 162 ps. The routed repair's rounds were taken back, so the hold miss
  of one scan input, the clock slew of the new entries and the scan-enable
  slews are left for a routed ECO stage that was not written.
* Survivor 21 of the lane's mutants (a constant bit of the pick's age
  thermometer) is new with this RTL and has no test yet.
* ``make signoff`` does not yet rebuild the ECO, no run from a clean
  checkout covered it, and no release run or hand-off of release 1.1 was
  made.
* flow/eco_route.tcl repeats the routed repair of flow/repair.tcl, which
  stays as release 1.0 has it.
