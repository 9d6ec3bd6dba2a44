.. ==========================================================================
.. 028-credit-eco-closure.rst : credit ECO timing closure
.. ==========================================================================

=======================================
Run 028: credit ECO timing closure
=======================================

1. Change
=========

Run 027 left the credit ECO's lane 162.2 ps short of setup at SS. This run
finds the two causes in the ECO placement stage, mends them, and follows
the ECO to the top, where a boundary path of the frozen top then missed.
Release 1.0's RTL, flow scripts and databases are unchanged.

* flow/eco_place.tcl (commit 632506d): repair runs again on the global
  routes, where start cells may be sized; start cells are known by
  properties rather than by name; the new clock gates are ICGx3 with one
  BUFx16f for each group of an entry's flops within 60 um.
* eco/model.patch: the cases ``pick_share_age`` and ``chase_race_reopen``
  (doc/model.rst, section 9.2), which catch mutation survivors 21 and 4.
* ``make signoff`` runs release 1.0's sign-off (``make signoff-1.0``) and
  then ``make eco-signoff``.

2. Repair on global routes
==========================

In run 027 the stage repaired setup on placement estimates only (-6.9 ps)
and then routed every signal net around the locked cells, which read
-190 ps. Release 1.0's own flow repairs once more on the global routes
(flow/grt.tcl), and the ECO stage had left that step out. The worst paths
on the global routes ran through the release's kept inverters (INVx1 of
release 1.0's repair), which now drive longer wires to the new logic and
may only be sized there. The table gives the global routes' setup slack at
SS for each trial, before and after that repair, on the same plan. The
trials marked "by hand" ran a copy of the stage's script of the time with
one line added, outside make, in a scratch folder.

.. table:: ECO placement trials at global routes (SS setup, ps)

   ==========================================================  ========  =======
   Trial                                                       Before    After
   ==========================================================  ========  =======
   run 027 (no repair on global routes)                        -190.2    none
   repair on global routes, one BUFx8 for each 20 um of an     -261.9    -105.6
   entry, gate nets left as signal nets
   gate nets marked as clock nets, BUFx16f for each 60 um      -190.4    -45.6
   start cells put back in their places after repair           -190.4    -819.6
   start cells locked during the repair on global routes       -190.4    -167.7
   by hand: area price 20 and closing of reachable ends        -312.3    -165.9
   by hand: high effort of repair                              -164.0    -59.9
   by hand: each entry's flops gathered at their middle         -331.6    -170.4
   by hand: new gates ICGx3                                    -180.8    -21.9
   ICGx3, committed as 632506d (section 4)                     -180.8    -21.9
   port paths left as they are (section 5, not kept)           -183.9    -12.9
   ports held to release 1.0's timing (section 5, taken back)  -253.8    -21.1
   the same, placement stage only (section 5, not committed)   -253.8    -21.1
   ==========================================================  ========  =======

Repair on the global routes moves the cells on its late paths, start cells
among them, and its slack rests on those moves. Putting the start cells
back where they stood after the repair gave -819.6 ps, and locking them
through it left the repair almost nothing to size. The stage therefore
holds a start cell of unchanged master where the repair left it, and only
sized cells are made legal again. In the committed stage 10,813 of the
52,394 start cells moved, 1,972 of them by 1 um or more, and 4,799 were
sized. The start cells carry their place, master, orientation and status
in properties, because a repair can give a new cell the name of one that
it removed.

The two tool hints of the log (a higher area price with closing of
reachable ends, and high effort) both read worse and were left out.

3. Clocks of the new entries
============================

Each new queue entry has its own clock gate, placed at the middle of its
flops. The placer spreads an entry's flops over up to 90 um, each beside
the logic that reads it, so one BUFx8 behind the gate left 23 flops over
the clock slew limit in run 027 (73.4 ps at TT). The gate's sinks are now
split into groups no wider than 60 um (halves along the longer side), and
each group gets one BUFx16f. The gate and buffer nets are marked as clock
nets, because repair had put a BUFx2 on the gate's net and added 105 ps to
the new entries' clocks.

The log of the first trials showed an ICGx1 driving its buffers in 178 ps,
so the new entries' clocks reached their flops about 90 ps after the other
flops', and their paths to the credit count missed by that much. The new
gates are ICGx3. Gathering each entry's flops at their middle, as release
1.0's entries stand, lengthened their data wires and read worse.

4. Lane results
===============

The ECO lane's whole sign-off run on the tree of commit 632506d
(``signoff run signoff/ebro_lane_eco.toml --record``) passed every check
but mutants, which stood open at 25 of 30 under its pending row, and three
pending rows of run 027 that no longer failed. The clean-checkout run of
commit c879978 (run 029), whose ECO flow is the same, rebuilt this layout
and gave the same figures to the last digit. The table compares them with
release 1.0's lane (run 023) and run 027.

.. table:: Lane, release 1.0 against the credit ECO

   ============================  ===================  ==================  ==================
   Figure                        Release 1.0 (023)    ECO (027)           ECO (028, 029)
   ============================  ===================  ==================  ==================
   synthesized cells             52,117               59,642              59,642
   cells added, removed                               23,825, 11,092      25,705, 11,777
   cells resized, moved                               9, 58               5,146, 11,823
   nets routed again                                  72,383              75,282
   cell area                     7,197.7 um2          8,494.7 um2         8,569.9 um2
   utilization (routed)          61%                  71%                 72.0%
   setup, SS func                +38.1 ps             -162.2 ps           +0.85 ps
   hold, FF                      +12.1 ps             -1.5 ps             +4.9 ps
   clock slew, TT                                     73.4 ps             45.1 ps
   scan-enable slew, SS                               0.410 ns            within 0.32 ns
   static drop                   0.76%                0.76%               0.78%
   power, workload, TT           31.0 mW              32.0 mW             31.6 mW
   held decodes, workload        655                  54                  54 (goal 65)
   output bits a cycle           256                  256                 256
   equiv, rtl, frozen, lvs, drc  pass                 pass                pass
   mutants                       26 of 30             24 of 30            25 of 30
   ============================  ===================  ==================  ==================

The worst setup path at SS runs from ``lane[0]`` to
``u_arrival.real_update[2]`` (+0.85 ps), and the worst hold at FF is a
scan input (``u_buffer.entry_block[18]``, +4.9 ps). The routed repair
closed the last 37 ps that detailed routing had left (flow's extraction,
-36.7 ps after routing, +0.6 ps at the end). Its clock rounds changed 756
and then 206 clock cells and brought the worst clock slew from 79.9 ps to
54.8 ps in the flow.

5. The top's boundary
=====================

The ECO top keeps release 1.0's routed database, and its last stage runs
again with the ECO lane's views and GDS. Its slack check then failed by
19.3 ps at SS func on one path, from ``u_lane3/dec_data[19]`` to
``u_output.spine_data[147]`` (and the same pin of ``u_lane2`` behind it).
The lane's view gives that pin a clock-to-output of 710 to 766 ps at SS,
against 560 to 614 ps in release 1.0's view. A timing session on the
lane's own SPEF shows why.

.. table:: Lane path to dec_data[19] at SS (clock port to pin)

   =============================  ===============  ===============
   Point                          Release 1.0      ECO (632506d)
   =============================  ===============  ===============
   clock at ``merged_q[19]``      310.5 ps         346.0 ps
   flop                           SDFHx1 (L)       SDFHx1 (R)
   flop to port buffer            ``_09140_``      ``_09140_``,
                                  INVx1, 5.3 fF    INVx1, 10.2 fF
   port net                       BUFx2 drives     a BUFx3 added
                                  17.2 fF          at the pin
   arrival at the pin             637.5 ps         787.1 ps
   slack against the budget       +202.7 ps        +117.0 ps
   =============================  ===============  ===============

The lane meets its budget of 335 ps for ``dec_*`` in both. The top's
route of that path, frozen since release 1.0, takes 415 ps from the
lane's pin to the register, more than the budget leaves it, and release
1.0 met it only with the 200 ps that its lane had in hand. The ECO's
repairs spent that slack: another threshold on the flop, longer wires
after every net was routed again, a later clock after the routed clock
rounds, and a buffer on the port net.

Two fixes were tried, each from the placement stage.

* Port paths left as they are: the start cells between every port and its
  first register, and the port nets, were marked dont-touch (2,951 cells,
  828 nets). Global routes read -12.9 ps and the routed lane met setup in
  the flow, but the pin's clock-to-output was still 689 to 744 ps,
  because the flop itself, the clock tree and the new wires are not in
  those paths, and the routed repair buffered the port net all the same.
  It was not kept.
* Ports held to their release timing (commit de09080): the stage read
  release 1.0's SPEF on the start database, took each port's arrival or
  required time from the clock port, and held it, in every repair of the
  ECO, to that value with 10 ps to give. Global routes read -21.1 ps, and
  the routed repair closed setup (+1.1 ps, hold +10.2 ps), but its last
  rounds left 19 shorts, extraction refused the layout, and
  the stage failed after 67 minutes. It was taken back (447a40e).
* Ports held in the placement stage only, with the routed repair on the
  budgets (not committed): global routes read -21.1 ps and detailed
  routing -26.8 ps. The routed repair's first clock round was kept with 41
  routing violations and 40 open connections, every timing round after it
  was undone for those, and extraction refused the layout with 40 faults.

In both held runs the layout that the routed repair left was faulty, while
the same repair closed the unheld layout of 632506d cleanly. The miss
stands in signoff/pending.

6. Mutants
==========

Two cases of the patched model catch the two survivors that had a way to
an output of the top (doc/model.rst, section 9.2). ``pick_share_age``
makes the pick's age compare at entry 10 decide between two shares
(survivor 21 of run 027), and ``chase_race_reopen`` drops a raced record
one cycle after a decode read of its row, with a miscorrection that has
set another bit of that row (survivor 4). The lane's mutants check
(``--only mutants``, tree of commit d012ace) then caught 26 of 30, 86.7%
against 85%, and the control draw 19 of 20. The four survivors left and
the control survivor change no output of the top (runs/026). The bench
passes on the lane (15 of 15 items) and the top (16 of 16).

7. Not done
===========

* The ECO top misses setup by 19.3 ps on one boundary path, and no fix of
  section 5 was kept. The port hold is the fix with a reason. Its routed
  layouts need the routed repair's clock rounds judged on routing faults
  too, or the faults cleared before extraction.
* The whole sign-off runs of this record are of commit 632506d and of
  the clean checkout of c879978 (run 029). No whole run covers the two
  new cases; their mutants and bench figures come from ``--only`` runs.
* The ECO placement trials marked "by hand" ran outside make.
