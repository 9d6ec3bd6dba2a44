.. ==========================================================================
.. budgets.rst : first-cut port budgets of the lane and Chase partitions
.. ==========================================================================

==========================
Ebro-FEC partition budgets
==========================

1. Budget rule
==============

Every partition input is registered at the partition's edge and every
output comes from a register. Between two partitions the top holds exactly
one register stage, so each boundary path runs from a register in one level,
over top-level wire and at most a little top logic, to a register in the
other level. A port budget is the part of that path that lies outside the
partition, counted from the mean clock arrival at the partition's registers
(``at_mean_arrival``). One lane constraint set serves all four lane
instances, so each lane budget is taken at the instance that lies farthest
from the top register of its group.

An input delay covers the launching register in the top, the top logic, the
wire and the skew between the two clock trees. An output delay covers the
wire, the top logic, the capturing register's setup time and the same skew.

.. math::

   d_{in}  = t_{cq} + t_{logic} + w \cdot L + t_{skew}

   d_{out} = w \cdot L + t_{logic} + t_{setup} + t_{skew}

The minimum input and output delays are 0 ps at every port. Hold across a
boundary is judged only in the flat timing run.

2. Figures
==========

The terms of the formulas are given below. All are at the slow corner
(SS, 0.63 V, 100 C) with the 5% late derate applied.

.. table:: Terms of the budget formulas

   ================  ============  ==================================================
   Term              Value         Source
   ================  ============  ==================================================
   ``t_cq``          80 ps         DFFHQNx2_ASAP7_75t_R driving a BUFx2, 71 to 78 ps
                                   in OpenSTA before derate
   ``t_setup``       30 ps         the same flop, 27 ps before derate
   ``t_skew``        30 ps         the port-register spread that sign-off allows on
                                   ASAP7, taken as the offset between two trees
   ``w``             0.525 ps/um   repeated M7 (section 3)
   ================  ============  ==================================================

The top logic allowed before a capturing register or after a launching
register is given below. A group not listed has none.

.. table:: Top logic allowances

   ===========================  ========  =====================================
   Path                         Allowed   Logic
   ===========================  ========  =====================================
   I2 to every partition        30 ps     fan-out of stage I2 to five loads
   lane ``dec_*`` to O1         40 ps     beat-parity row select
   result register to lane      150 ps    scoreboard window check
   stall register to Chase      120 ps    round-robin choice of four offers
   ``stat_*`` to counters       150 ps    sum of the lanes' counts
   ===========================  ========  =====================================

3. Wire delay on M7
===================

Top signals cross the partitions on M7. Its resistance and capacitance were
taken from the platform's layer table (``setRC.tcl``: 12.5 ohm/um and
0.147 fF/um). A chain of ten buffers of the SS RVT library was timed in
OpenSTA, each stage driving one segment of M7 as a ten-section distributed
RC. The delay per stage in the middle of the chain is given below.

.. table:: Repeated M7 at SS, RVT buffers

   ==========  ==========  ==========  ==========  ==========
   Segment     BUFx4       BUFx6f      BUFx8       BUFx12f
   ==========  ==========  ==========  ==========  ==========
   100 um      856 ps/mm   576 ps/mm   671 ps/mm   490 ps/mm
   150 um      764 ps/mm   528 ps/mm   590 ps/mm   451 ps/mm
   200 um      730 ps/mm   517 ps/mm   569 ps/mm   449 ps/mm
   300 um      716 ps/mm   537 ps/mm   587 ps/mm   476 ps/mm
   ==========  ==========  ==========  ==========  ==========

The budgets use 500 ps/mm, between the best BUFx12f and BUFx6f spacings,
plus the 5% late derate, which gives 0.525 ps/um. Sign-off extracts its own
parasitics, so this figure is an estimate until the flat run.

4. Floorplan distances
======================

The first floorplan is 230 um wide and 365 um tall. The regions from south
to north and the heights used here are given below. Lane partitions are
38 um tall, so with a 12 um channel the lane pitch is 50 um.

.. table:: Regions of the first floorplan, south to north

   ================  ========  ===========  ==========================================
   Region            Height    y (um)       Registers that matter here
   ================  ========  ===========  ==========================================
   south strip       15 um     0 to 15      register block, setting synchronizers
   lane 3            38 um     15 to 53
   channel           12 um     53 to 65
   lane 2            38 um     65 to 103
   spine             12 um     103 to 115   I2, flip network, partition reset, O1,
                                            scoreboard, counters
   lane 1            38 um     115 to 153
   channel           12 um     153 to 165
   lane 0            38 um     165 to 203
   channel           12 um     203 to 215
   Chase             110 um    215 to 325
   north strip       40 um     325 to 365   stall and result registers
   ================  ========  ===========  ==========================================

Every lane has its pins on the edge that faces the spine, so lanes 2 and 3
are mirrored copies. A lane's pin edge is 6 um from the middle of the spine
for lanes 1 and 2 and 56 um for lanes 0 and 3. The Chase has its pins on
both long edges. Each path also gets a horizontal allowance of 60 um, since
its top register stands near the pins, and the soft bus from I2 at the west
end of the spine gets 120 um.

5. Lane budgets
===============

The path length of each lane group at every instance, and the budget that
follows at the farthest one, are given below.

.. table:: Lane port budgets

   ==========================  ==========================  ======  ======  ======  ======  ======  ======
   Ports                       Top register                L0      L1      L2      L3      Logic   Budget
   ==========================  ==========================  ======  ======  ======  ======  ======  ======
   ``soft_*``                  I2, spine                   176 um  126 um  126 um  176 um  30 ps   235 ps
   ``flip_in_*``, ``rst_n``    flip network or partition   116 um  66 um   66 um   116 um  0       175 ps
                               reset, spine
   ``chase_*``                 result register, north,     352 um  302 um  302 um  352 um  150 ps  445 ps
                               through the scoreboard
   ``cfg_*``, ``lane_id``      synchronizers, south        218 um  168 um  156 um  106 um  0       225 ps
   ``dec_*``                   O1, spine                   116 um  66 um   66 um   116 um  40 ps   165 ps
   ``flip_out_*``              flip network, spine         116 um  66 um   66 um   116 um  0       125 ps
   ``stall_*``                 stall register, north       240 um  290 um  302 um  352 um  0       245 ps
   ``stat_*``                  counters, spine             116 um  66 um   66 um   116 um  150 ps  275 ps
   ==========================  ==========================  ======  ======  ======  ======  ======  ======

The farthest instance differs by group. Lanes 0 and 3 set the spine groups,
lane 3 the stall and result groups and lane 0 the settings. At the nearest
instance each budget is 25 to 60 ps larger than needed, which is the price
of one constraint set.

The tightest lane input leaves 941 - 30 - 445 = 466 ps for the path from
the ``chase_*`` pins to their registers, and the tightest output leaves
941 - 30 - 275 = 636 ps. A port path inside a partition is one buffer and a
register, about 110 ps, so every lane budget leaves the partition margin.

6. Chase budgets
================

The Chase budgets are given below.

.. table:: Chase port budgets

   =================  ==============================  =======  =======  ========
   Ports              Top register                    Length   Logic    Budget
   =================  ==============================  =======  =======  ========
   ``soft_*``         I2, spine                       226 um   30 ps    260 ps
   ``stall_*``        stall register, north           80 um    120 ps   275 ps
   ``rst_n``          partition reset, spine          166 um   0        200 ps
   ``chase_*``        result register, north          80 um    0        105 ps
   ``stat_*``         counters, spine                 166 um   150 ps   300 ps
   =================  ==============================  =======  =======  ========

7. Scan ports
=============

Scan inputs and outputs pass from the top's south edge to the partitions
with no top register. The top gives each scan port a quarter of the period
of its clock, 235 ps in functional mode and 2,000 ps in shift. A partition
adds the wire from the south edge and the skew term. The lane's scan pins
are at most 225 um from the south edge and the Chase's 275 um, so their scan
budgets are given below.

.. table:: Scan port budgets

   ===========  =================  ==============
   Level        Functional mode    Shift mode
   ===========  =================  ==============
   top          235 ps             2,000 ps
   lane         385 ps             2,150 ps
   Chase        410 ps             2,175 ps
   ===========  =================  ==============

In shift mode every other port keeps its functional budget, which the
8 ns period meets with room to spare.

8. Limits of this cut
=====================

These budgets rest on a floorplan that is not yet placed, on the platform's
wire table rather than extraction, and on register positions in the top
that its RTL and floorplan must still confirm. They are replaced once,
after the first flat timing with extracted parasitics across both levels,
and the slack at each boundary before and after is kept in runs/.

9. Revision after flat timing
=============================

The budgets above were cut from floorplan distances before any layout.
The first flat timing of the routed top (runs/013) showed every boundary
met, but with the top's side of each path taking far more than its budget
and the partitions' side far less. Each setup budget was then moved once
so that the boundary's flat slack is shared evenly between the two sides,
and the budgets are frozen from that run on. The revised values are given
below, in ps from the mean clock arrival.

.. table:: Revised budgets

   ==============  ==============  ==========  =========
   Partition       Group           Before      After
   ==============  ==============  ==========  =========
   lane            ``soft_*``      235         540
   lane            ``flip_in_*``   175         635
   lane            ``rst_n``       175         485
   lane            ``chase_*``     445         570
   lane            ``cfg_*``       225         620
   lane            ``dec_*``       165         335
   lane            ``flip_out_*``  125         415
   lane            ``stall_*``     245         610
   lane            ``stat_*``      275         540
   lane            ``scan_*``      385         520
   Chase           ``soft_*``      260         405
   Chase           ``stall_*``     275         595
   Chase           ``rst_n``       200         335
   Chase           ``chase_*``     105         610
   Chase           ``stat_*``      300         460
   Chase           ``scan_*``      410         515
   ==============  ==============  ==========  =========

Hold budgets stay at 0 ps. The lane's ``flip_in_*`` and ``rst_n`` groups,
which shared one budget, now have one each.
