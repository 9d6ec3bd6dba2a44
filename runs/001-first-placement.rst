.. ==========================================================================
.. 001-first-placement.rst : first floorplan and placement of all levels
.. ==========================================================================

=================================
Run 001: first floorplan to place
=================================

1. Inputs
=========

The partition RTL was not yet synthesized, so each partition was placed
from a stand-in netlist with the ports of the interface document, its
SRAMs and logic of about the planned size (lane 15,299 cells, Chase 14,105
cells after synthesis). The top was the top RTL synthesized against the
placed stand-ins' slow views. The lane was timed with the lane's
functional SDC, and the Chase partition and the top with provisional
constraints of the same clocks, uncertainty, 5% derates and case analysis
(soft inputs 380 ps, decoded outputs 470 ps, other Chase inputs 250 ps).
Every figure below is therefore an estimate, and the slacks are at the
slow corner with ideal clocks.

2. Decisions and faults
=======================

2.1 Register files on their side
--------------------------------

At 54% the lane came out 34.02 um tall, below the 33.6 um of an upright
register file and its halo, so the files stand turned by 90 degrees along
the north edge. The first grid then failed:

::

   [WARNING PDN-0232] The grid "macros - u_ram0.u_ram" (Instance) does not contain any shapes or vias.
   [ERROR PDN-0233] Failed to generate full power grid.

Turned, the files' M4 rails run parallel to the core's M5 straps and
nothing crosses them. The macro grid now lays its own M5 straps on every
eighth pair of rails, which gave via arrays of 142 cuts (``VIA45_142_1``)
on both nets and a clean ``pdngen``.

2.2 Taps in the keep-out
------------------------

The first top placement stopped in ``check_placement``:

::

   [ERROR DPL-0033] detailed placement checks failed during check placement.

109 tap cells stood under the keep-out, because ``tapcell`` passes over
placement blockages. The rows are now cut around
the keep-out before the taps go in, and the keep-out holds no cell.

2.3 Scan enable without a tree
------------------------------

With the functional SDC holding ``scan_en`` at 0, repair left the net
alone, and 3,853 pins hung on the top's port (2,813 in the Chase
partition). The net is now freed from case analysis while
``repair_design`` runs. The ports then drive 2 to 4 buffers.

2.4 Scan check through buffers
------------------------------

The first floorplan check failed chain 0 of the Chase partition because
repair had put three buffers on the last flop's output and the walk took
the wrong one. The check now searches every buffer on the net.

3. Results
==========

The table below gives the placement figures before and after the fixes.

.. table:: Placement at the slow corner

   ===============  ==========  =========  ========  ===========  =======  ==============
   Level            WNS ps      TNS ps     Hold ps   Area um2     Cells    scan_en loads
   ===============  ==========  =========  ========  ===========  =======  ==============
   lane, before     0.0         0.0        -8.6      3,512        21,701   3
   lane, after      0.0         0.0        -8.6      3,512        21,701   3
   Chase, before    0.0         0.0        51.3      13,963       17,877   2,813
   Chase, after     0.0         0.0        51.3      13,973       17,961   4
   top, before      -103.2      -382.5     41.9      55,068       15,847   3,853
   top, after       -233.2      -640.4     42.0      55,092       16,136   2
   ===============  ==========  =========  ========  ===========  =======  ==============

The partition views were written again between the two top runs, so the
change of the top's slack is not the fix's alone. The worst slacks met are 49.6 ps (lane) and 9.3 ps (Chase). The top's
worst path after the fixes runs from the partition reset stage in the
south strip to ``u_chase/rst_n``, 250 um north:

::

   u_reset.partition_stage$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   ...
   613.59 ^ u_chase/rst_n (ebro_chase)
   -530.66  380.34   library setup time
   -233.24   slack (VIOLATED)

The Chase view's setup of 530 ps comes from the provisional 250 ps input
budget of the stand-in, not from the Chase budgets, so the path needs the
real budget before it can be judged. The floorplan check passed on all
three levels (utilization 53.37% and 51.84% as sized, 59.6% and 53.3%
placed with buffers and taps, the top at ratio 1.600) and failed as it
should on a lane with a turned macro, a pin on the wrong edge and a cut
chain.

4. Not checked
==============

Routing was not run, so pin access to the turned register files under
their M5 straps, the M7 demand over the lanes and congestion are open.
The fast views of the partitions were written but not compared with the
slow ones. Hold at placement is with ideal clocks and means little.
