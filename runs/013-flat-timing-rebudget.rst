.. ==========================================================================
.. 013-flat-timing-rebudget.rst : first routed top, flat timing, budgets
.. ==========================================================================

=================================================
Run 013: routed top, flat timing and the rebudget
=================================================

1. Inputs
=========

The top was routed on the views of the routed lane and Chase of run 012
(commit 8a24664 for the layout scripts, RTL of 1340ed7), and ``make
flat-timing`` then timed the top's netlist with the four lanes and the
Chase in place, each instance with its own extracted SPEF, one session for
each corner and mode. The SRAMs have a typical view only, so every figure
is an estimate. Each partition's own slack at its ports was read on its
routed database with ``flow/port_slack.tcl`` (worst setup path through a
port group at SS, worst hold at FF, against the partition's SDC).

2. Routed top
=============

The first detailed route of the top stopped on 735 partition pins with no
access point (``DRT-0073``). The partitions had been placed at exact
positions, which left their pins between the top's tracks. Each partition
now moves down from its place in the stack until one pin of every
horizontal layer sits on a track, and a lane's side pins are on M4 alone,
because a mirrored lane can never meet the M4 and the M6 tracks at once.
The top then routed with no markers left: setup +37.6 ps and hold +10.1 ps
after routed repair, 0.2% of the die over what detailed routing can fill,
die 270.702 x 433.080 um, 7.5% SLVT cells, channels of 5.94 um.

3. Flat timing
==============

The worst slacks of the four sessions are given below (build/flat/final).

.. table:: Flat timing of the routed top

   =========  ========  =========  ========  ====================================
   Session    Setup ps  Hold ps    Skew      Worst hold path
   =========  ========  =========  ========  ====================================
   SS func    +12.7     +22.7
   FF func    +253.1    +8.7
   SS shift   +4523.4   -28.5      -         ``rst_n`` to the core reset
                                             synchronizer's first stage
   FF shift   +4603.9   -14.7      -         the same
   =========  ========  =========  ========  ====================================

In shift the reset pin is timed as an input, since ``test_mode`` passes it
straight to the registers, and the flow repairs hold in functional mode
only, where that pin has no hold check. The miss is listed as open.

4. Rebudget
===========

Every boundary met in flat timing, but the budgets of run 011 were far
from the layout: the top's side of every path took much more than its
budget and the partitions' side much less. Each setup budget was moved
so that the boundary's flat slack is shared evenly, by
``new = old - (top - partition) / 2``, rounded to 5 ps. A budget that two
groups shared in the lane (``flip_in_*`` and ``rst_n``) was split in two.
Hold budgets stay at 0 ps, since every boundary holds with 45 ps or more
in flat timing. The budgets are frozen from this run on.

In both tables the budget is the port delay in ps; flat is the worst
slack over all instances in flat timing (SS func for setup, FF func for
hold); partition is the partition's own slack against its budget, and top
is flat less partition. The after columns were read on the same routed
databases with the new constraints.

The lane boundary is given below.

.. table:: Lane boundary, before and after

   ==============  ====  ======  ======  =======  =========  ========  =========  ========  =======  =========
   Group           Dir.  Budget  Budget  Flat     Partition  Top       Partition  Top       Flat     Partition
                         before  after   setup    before     before    after      after     hold     hold
   ==============  ====  ======  ======  =======  =========  ========  =========  ========  =======  =========
   ``soft_*``      in    235     540     76.3     342.4      -266.1    37.4       38.9      72.9     11.8
   ``flip_in_*``   in    175     635     37.6     477.6      -440.0    17.6       20.0      77.8     22.4
   ``rst_n``       in    175     485     387.4    504.1      -116.7    194.1      193.3     115.1    28.0
   ``chase_*``     in    445     570     152.2    203.0      -50.8     78.0       74.2      83.7     20.7
   ``cfg_*``       in    225     620     130.1    459.2      -329.1    64.2       65.9      90.1     23.7
   ``scan_in``     in    385     520     116.7    213.8      -97.1     78.8       37.9      51.6     18.0
   ``dec_*``       out   165     335     40.2     187.8      -147.6    17.8       22.4      83.3     38.9
   ``flip_out_*``  out   125     415     240.1    412.5      -172.4    122.5      117.6     45.9     38.8
   ``stall_*``     out   245     610     61.5     397.6      -336.1    32.6       28.9      60.8     39.0
   ``stat_*``      out   275     540     309.7    419.6      -109.9    154.6      155.1     64.7     33.6
   ``scan_out``    out   385     520     58.5     164.0      -105.5    29.0       29.5      99.3     47.1
   ==============  ====  ======  ======  =======  =========  ========  =========  ========  =======  =========

The Chase boundary is given below.

.. table:: Chase boundary, before and after

   ==============  ====  ======  ======  =======  =========  ========  =========  ========  =======  =========
   Group           Dir.  Budget  Budget  Flat     Partition  Top       Partition  Top       Flat     Partition
                         before  after   setup    before     before    after      after     hold     hold
   ==============  ====  ======  ======  =======  =========  ========  =========  ========  =======  =========
   ``soft_*``      in    260     405     268.4    280.7      -12.3     135.7      132.7     54.1     12.3
   ``stall_*``     in    275     595     96.1     369.4      -273.3    49.4       46.7      94.2     25.0
   ``rst_n``       in    200     335     145.3    210.0      -64.7     75.0       70.3      170.4    50.9
   ``scan_in``     in    410     515     122.0    178.5      -56.5     73.5       48.5      112.6    16.0
   ``chase_*``     out   105     610     153.6    580.3      -426.7    75.3       78.3      72.5     31.5
   ``stat_*``      out   300     460     451.5    388.1      63.4      228.1      223.4     139.8    57.4
   ``scan_out``    out   410     515     69.2     137.7      -68.5     32.7       36.5      159.3    48.1
   ==============  ====  ======  ======  =======  =========  ========  =========  ========  =======  =========

The ``scan_in`` and ``scan_out`` budgets of a partition are one value, set
by the tighter of the two. ``lane_id`` is tied at the top and has no
timed path.

5. RTL freeze
=============

The RTL is frozen at commit 1340ed7, the RTL of every layout in runs 012
to 015, together with the budgets above. Later RTL changes need a reason
from a report, a review or a failing test.

6. Open
=======

* The layouts on record were built with the budgets before this run. The
  partitions have not been rebuilt with the frozen budgets, under which
  their port paths get less room (the after columns above read 17.6 ps at
  the tightest, on the same layouts).
* Hold in shift mode at the top from ``rst_n`` (section 3).
