.. ==========================================================================
.. 006-real-top.rst : top placed against the real partition views
.. ==========================================================================

=========================================
Run 006: top against the partition views
=========================================

1. Inputs
=========

The top RTL of commit 2bd390a was synthesized (9,120 cells) against the
slow views of the first real lane and Chase placements, and then placed
five times, each against the views of the partition runs of run 005 that
came before it. The functional SDC of the top was used as committed.
Slacks are at the slow corner with ideal clocks, on abstracts whose SRAMs
have a typical view only, so they are estimates.

2. Partition reset
==================

In run 001 the partition reset stage reached ``u_chase/rst_n`` with
-233 ps against a stand-in view. With the real views the path meets. The
Chase's own reset tree takes 346 to 447 ps behind its pin, against
530 ps in the stand-in, and the register (``u_reset.partition_stage``)
then has time to cross the die from the south strip:

::

   u_chase/rst_n (ebro_chase)            464.31  307.86  156.45 (MET)
   u_lane0/rst_n (ebro_lane)             853.38  264.23  589.14 (MET)

No placement of the register by query is needed, and one register for
all five partitions is enough at this size.

The rst_n port itself still reaches ``u_chase/rst_n``. The reset select
``test_mode ? rst_n : partition_stage`` in ``ebro_reset_control`` became
one OA222 cell (``u_reset._07_``) that also holds the redundant term
``rst_n | partition_stage``, so holding ``test_mode`` at 0 does not stop
the port's path. It is timed by the port's ``set_max_delay`` of one period
from its 235 ps input delay, and its 433 um cannot be crossed in the
250 ps that remain before the Chase's reset setup:

::

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_chase (rising edge-triggered flip-flop clocked by core_clk)
      235.00  244.11 v input external delay
      ...
     -446.71          library setup time
      -65.67   slack (VIOLATED)

This is a false path in functional mode, and it needs a change outside the
layout: either the select is built from a cell that synthesis keeps, so
that case analysis on ``test_mode`` cuts ``rst_n``, or the functional SDC
gets a false path from ``rst_n`` to the partitions' ``rst_n`` pins with a
proof that the term is redundant while ``test_mode`` is 0.

3. Scan outputs
===============

The Chase's chains end at ports 32 to 39 on the south edge of the die,
415 um away, and functional mode times them with a 235 ps output delay.
In the first run the Chase's last flop drove its pin without a buffer
(33.6 fF, 313 ps slew) and the path missed by 195.5 ps. With buffered
partition ports it still missed by 121.5 ps, since the chains then ended
at the north of the Chase, 381 ps from the clock to the Chase's pin. With
the chains turned back to the south edge the launch fell to 206 ps and the
miss to 36.7 ps, and with the smaller lane of 3c4dc5a the die shrank by
67 um and the paths met (+10.5 ps).

4. Results
==========

The runs are given below in order.

.. table:: Top placement at the slow corner

   =====================================  ========  ========  =======  ========  =======  =================
   Partition views                        WNS ps    TNS ps    Hold ps  Area um2  Cells    Die um
   =====================================  ========  ========  =======  ========  =======  =================
   lane 75,901, Chase unbuffered          -195.5    -2,819.8  +27.7    99,397    18,074   370.224 x 592.380
   lane 77,528, ports buffered            -121.5    -722.0    +19.5    100,102   16,985   372.924 x 596.700
   same, chain ends at the south          -125.3    -257.0    +19.2    100,102   17,035   372.924 x 596.700
   lane 59,869, chain ends at the south   -65.7     -65.7     +26.9    87,595    17,618   331.074 x 529.740
   same, M9 supply pins                   -65.7     -65.7     +26.9    87,595    17,618   331.074 x 529.740
   =====================================  ========  ========  =======  ========  =======  =================

The worst path of the last three runs is the rst_n port path of section 2,
which is the only endpoint that fails in the last two. Without it the top
would be within the placement goal of -47 ps. The last run only added the
supply pins of run 007, and its slacks did not move.

5. Not checked
==============

The top was placed with the top netlist of 2bd390a throughout, not
synthesized again against each new view. The lanes' ``lane_id`` pins are
tied at the top, and the lane view cannot show what that does inside the
lane. Hold, routing and the fast corner were not looked at.
