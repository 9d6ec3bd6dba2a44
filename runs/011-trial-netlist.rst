.. ==========================================================================
.. 011-trial-netlist.rst : every level placed from the RTL of 8346bf6
.. ==========================================================================

=====================================
Run 011: trial netlist at 8346bf6
=====================================

1. Inputs
=========

A clean worktree of commit 8346bf6 ran ``make pnr`` from synthesis to the
placement of the lane, the Chase, their abstracts and the top, with the
committed scripts and four threads. This RTL has three decoders a lane, the
claim stage and the record preparation stage. Slacks are at the slow
corner with ideal clocks, scan flops swapped, chains stitched, 5% derates
and 30 ps uncertainty. The SRAMs have a typical view only, so every figure
is an estimate.

2. Results
==========

The figures of the three levels are given below.

.. table:: Placement of the trial netlist

   ===========  =========  ==========  ========  =======  ========  ==========  ===================
   Level        Synthesis  Placed      Setup     Hold     Util.     SLVT        Die um
                cells      cells       WNS ps    ps       %         share
   ===========  =========  ==========  ========  =======  ========  ==========  ===================
   ebro_lane    52,396     59,769      0 (+47)   +16.2    58.1      0%          188.136 x 70.740
   ebro_chase   22,592     26,225      0 (+47)   +19.6    53.5      12.7%       188.136 x 144.720
   ebro_fec     9,115      18,614      0 (+63)   -1.9     n/a       0%          315.900 x 505.440
   ===========  =========  ==========  ========  =======  ========  ==========  ===================

The worst setup slack of each level is in brackets. Synthesis estimated the
lane at -52 ps on the buffer's entry age to block flag path, the Chase at
-15 ps on its SRAM address and the top at -4 ps on the reset synchronizer to
``CHASE_MAX``. Setup repair at placement closed all three. The lanes were
sized at 54% and the Chase at 52% before buffering, and repair and port
buffers then raised them to 58.1% and 53.5%.

The top's hold slack of -1.9 ps is at ideal clocks before any hold repair,
which comes with the clock tree.

3. Open
=======

The partitions are 188 um wide while the die is 316 um wide, so the west
and east strips are far wider than the input and output registers need.
The floorplan document recommends about 226 um partitions at these sizes.
Clock trees, routing, the fast corner and shift-mode timing were not run.
