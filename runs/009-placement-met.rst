.. ==========================================================================
.. 009-placement-met.rst : all three levels meet setup at placement
.. ==========================================================================

=================================================
Run 009: all three levels meet setup at placement
=================================================

1. Inputs
=========

All three levels were synthesized from a clean export of commit 76d9e83,
whose lane has the claim and record preparation stages of 6b15105 and
whose reset test bypasses are built from a kept AO22 cell (69042da). The
lane has 53,583 cells, the Chase 22,592 and the top 9,041, the top
synthesized against the new partition views. The flow was that of
run 007. Slacks are at the slow corner with ideal clocks, 5% derates and
30 ps of uncertainty, on typical-only SRAM views, so they are estimates.

2. Results
==========

Every level now meets setup at placement. The figures are given below,
with those of run 008 for comparison.

.. table:: Placement at the slow corner

   =================  ==========  ========  ========  =======  ========  =======  ======
   Level              Run         WNS ps    TNS ps    Hold ps  Area um2  Cells    SLVT
   =================  ==========  ========  ========  =======  ========  =======  ======
   ``ebro_lane``      008         -237.0    -129,916  +15.8    7,465     63,038   11.8 %
   ``ebro_lane``      009         +50.7     0         +15.4    7,367     59,871   5.1 %
   ``ebro_chase``     005         +50.0     0         +19.8    14,115    27,309   8.5 %
   ``ebro_chase``     009         +46.5     0         +19.6    14,030    26,225   7.4 %
   ``ebro_fec``       008         -105.0    -189.3    +34.7    82,053    18,590
   ``ebro_fec``       009         +17.0     0         +25.1    83,216    18,529
   =================  ==========  ========  ========  =======  ========  =======  ======

The worst paths of each level are:

::

   ebro_lane   in_record[108] -> u_record_merge.value[39]  50.68  slack (MET)
   ebro_chase  u_engine.pattern_q[1][3] -> u_engine.g_decoder[1].u_decode.locator_second_q[0]  46.53  slack (MET)
   ebro_fec    u_chase -> scan_out[32] (output)  17.01  slack (MET)

3. Reset paths at the top
=========================

With the kept AO22 cell, holding ``test_mode`` at 0 cuts the rst_n port's
path through the reset select, and no path from ``rst_n`` reaches
``u_chase/rst_n`` any more. The partition reset register meets at every
partition, with 81.6 ps at the Chase:

::

   u_chase/rst_n (ebro_chase)            531.57  449.95   81.62 (MET)
   u_lane3/rst_n (ebro_lane)             824.75  296.36  528.39 (MET)

4. Checks
=========

The floorplan check and the placement check pass on all three levels.
The die is 315.900 um by 505.440 um (ratio 1.600), the lane is sized at
53.75% and the Chase at 51.84%.

``signoff run --early`` on the placed DEF of each level gives SIGNOFF
PARTIAL at all three, with lock, placement (taps), exceptions,
constrained and sdc passed. The partitions' shift-mode port rows that
run 007 found missing are now in their configurations.

5. Not checked
==============

Clock trees, routing, hold with real clocks, the fast corner and the
shift mode at the layout were not run. The margins are those of one seed.
