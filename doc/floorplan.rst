.. ==========================================================================
.. floorplan.rst : die, partition sizes, channels, pins and grid
.. ==========================================================================

==================
Ebro-FEC floorplan
==================

1. Die
======

The die is a stack of full-width partitions between a west and an east
strip, 1.6 times as high as it is wide. From the north it holds the north
strip with the monitor's keep-out, the Chase partition, lanes 0 and 1, the
spine channel, lanes 2 and 3 and the south strip. Every partition is
226.8 um wide and spans from the west strip to the east strip. The layout
scripts in ``flow/`` compute each size below from the synthesized
netlist, so the numbers move with every synthesis.

Each partition is then moved down from its place in the stack, row by row,
until its pins sit on the top's routing tracks (section 4). The Chase moves
furthest, 16 rows (4.32 um), because its west pins use M2, M4 and M6,
whose track patterns repeat only every 8.64 um. The stack of the routed
top (run 013) is given below.

.. table:: Stack, north to south

   ===============  ==========  ==========  ==============================
   Region           Height um   South y um  Contents
   ===============  ==========  ==========  ==============================
   north strip      36.72       396.36      keep-out, top cells beside it
   ``u_chase``      119.88      276.48      R0
   channel          5.94        270.54
   ``u_lane0``      58.86       211.68      R0
   channel          5.94        205.74
   ``u_lane1``      58.86       146.88      R0
   spine            18.36       128.52      flip network, scoreboard, O1
   ``u_lane2``      58.86       69.66       MX
   channel          5.94        63.72
   ``u_lane3``      58.86       4.86        MX
   south strip      4.86        0           register block, resets, test
   ===============  ==========  ==========  ==============================

The die is 270.702 um by 433.080 um (ratio 1.600). The west strip is
26.352 um and the east strip 17.550 um wide.

2. Sizes
========

2.1 Partitions
--------------

A partition's core is 224.64 um wide (4,160 sites) inside a margin of
1.08 um. Its height is the smallest even number of rows whose area holds
the netlist's cells and SRAMs at the target utilization. Plain flops are
counted at the area of their scan twin (DFFHQNx1 0.2916 um2, SDFHx1
0.3645 um2), because the swap comes after the die is fixed. Buffers, taps
and the clock tree come on top.

The sizing of the latest placement is given below.

.. table:: Partition sizing

   ==============  ========  ===========  ===========  ========  ==========  ==========
   Partition       Target    Cells um2    SRAMs um2    Rows      Sized       Placed
   ==============  ========  ===========  ===========  ========  ==========  ==========
   ``ebro_lane``   54 %      6,294.2      561.8        254       53.75 %     58.10 %
   ``ebro_chase``  52 %      2,509.6      11,235.8     528       51.84 %     53.33 %
   ==============  ========  ===========  ===========  ========  ==========  ==========

The placed figure counts the port buffers, repair buffers and taps as
well.

2.2 Partition width
-------------------

The width was chosen from the estimates of the plan (lane 21,000 cells,
Chase 19,000, about 0.12 um2 a cell). At the targets a lane then needs a
core of 5,707 um2 and the Chase partition 25,992 um2, 48,820 um2 for the
five. With core width ``w``, strips of 36 um in all, a north strip of
32.4 um, a spine of 12.96 um, a south strip of 10.8 um and six channels of
4.32 um, the die is ``w + 38.2`` wide and ``82.1 + 48,820 / w`` high.
A ratio of 1.6 gives ``w`` = 182 um. The core was set at 185.976 um, and
the strips take up what the counted cells leave over, so that the
partitions keep one width at every synthesis.

At the present sizes a lane core needs 12,696 um2 and the Chase core
26,434 um2, 77,219 um2 for the five. The same sum then gives ``w`` =
226 um for a ratio of 1.6 with strips of their planned width, and the
partitions are 226.8 um wide since run 012. The Chase needed the width in
any case: at 188 um its bank channels were 10.9 um, too narrow for the
1,395 nets that leave each pair of banks.

2.3 Strips and channels
-----------------------

The west strip holds the input registers I1 and I2 (2,050 flops, about
750 um2 as scan flops) and the vertical run of the soft bus. The 256 sign
bits reach four lanes, so up to 512 wires cross a cut beside lanes 0 and 1.
M3, M5 and M7 give about 64 vertical tracks a micron, and at half of them
that run takes 16 um, hence the 21.384 um of the strip. The east strip
holds O2 (257 flops) and the 256 ``dec_`` wires of two lanes on their way
to O1 in the spine, which take 8 um of it.

Channels between stacked partitions are 4.32 um as planned and 5.94 um
once the partitions sit on the top's tracks, within the 12 um that the
specification allows. Lane 0 and the Chase partition face their spine
edge toward the partition below them. Their spine wires rise to M7 in the
channel and cross the partitions below, which needs about 540 of the 2,580
free M7 tracks over a partition.

2.4 Keep-out
------------

The keep-out is a 30 um square on the north edge whose west edge stands at
a third of the die width (74.574 um). It is a hard placement blockage with
routing obstructions on M1 to M5, and the rows are cut around it before
the taps go in. M6 and above may cross it.

3. Macros
=========

The two register files of a lane stand upright and back to back (R0 then
MY), 2.16 um apart, centred on the north edge of the lane, so that their
pins face the logic to the west and to the east. Turned by 90 degrees, as
in the trial placement, their M4 pins fell between the routing tracks and
could not be reached (runs/012). The eight banks of the Chase partition
stand upright in one row on its north edge, in pairs whose pin edges face
each other across a 20.52 um channel of logic (MY then R0), with the pairs
back to back 2.16 um apart. Every macro has a row halo of 1.08 um, starts on a site
column (the gaps are rounded up to whole sites) and is placed FIRM.

4. Pins
=======

One lane LEF serves all four lanes. Its spine pins are on the south edge,
and lanes 2 and 3 are placed mirrored about the x axis (MX), so that their
spine edge faces the spine from the south. The pin sides are given below.

.. table:: Pin sides

   ==============  ======  =================================================
   Level           Edge    Ports
   ==============  ======  =================================================
   ``ebro_lane``   west    ``soft_*``
   ``ebro_lane``   east    ``dec_*``
   ``ebro_lane``   south   ``flip_*``, ``stall_*``, ``chase_*``, ``stat_*``,
                           ``cfg_*``, ``clk``, ``rst_n``, ``lane_id``,
                           ``test_mode``, ``scan_*``
   ``ebro_chase``  west    ``soft_*``
   ``ebro_chase``  south   ``stall_*``, ``chase_*``, ``stat_*``, ``clk``,
                           ``rst_n``, ``test_mode``, ``scan_*``
   ``ebro_fec``    west    ``soft_*``
   ``ebro_fec``    east    ``dec_*``
   ``ebro_fec``    south   ``ahb_*``, ``scan_*``, ``test_mode``, ``clk``,
                           ``rst_n``
   ==============  ======  =================================================

A lane's west and east pins are on M4 alone, because a lane mirrored
about x can meet the top's M4 tracks or its M6 tracks but never both
(pitches of 48 and 64 nm leave no common offset). The Chase's 778 soft
pins are on M2, M4 and M6 in the part of its west edge below the banks,
so that the soft bus reaches the logic without crossing the banks, where
only M6 runs east to west. South pins are on M5. Top pins are on M4 and
M6, and on M5 and M7. Every
partition port has a buffer of its own beside the pin (BUFx3), so that the
partition views hold under the long wires of the top.

5. Power grid
=============

The grid of each level is given below. Partitions bring their supplies
out as M6 pins, and the top reaches them from its M7 straps.

.. table:: Power grid

   =========  =======  ========  =========  ===================================
   Level      Layer    Width um  Pitch um   Use
   =========  =======  ========  =========  ===================================
   all        M1, M2   0.018     0.54       rails along the rows
   all        M5       0.12      5.4        straps over the logic
   all        M6       0.288     5.4        straps, partition supply pins
   top        M7       0.544     5.4        straps, also over the partitions
   top        M8       1.6       10.8       straps, pairs 1.0 um apart
   top        M9       1.6       10.8       straps, supply pins, 1.0 um apart
   lane       M5       0.12      5.4        across the register files' M4 rails
   Chase      M5       0.12      5.4        across the banks' M4 rails
   Chase      M5       0.12      rail ends  at both edges of a bank channel
   Chase      M6       0.288     one pair   along the north edge of the core
   =========  =======  ========  =========  ===================================

Each macro grid lays M5 straps across the macro's own M4 rails. The
partitions' M6 straps end at the core edge, because straps reaching the
die edge shut in the M6 pins there. The cut pitch is 0.078 um between
M6 and M7 and 0.114 um between M8 and M9. The M7 straps over the
partitions belong to a macro grid, whose offset counts from the
partition's edge; it is set from the core grid's, so that both sets of
straps stand on the same lines and meet end to end at every partition
edge. M8 and M9 pairs keep 1.0 um between the nets, the technology LEF's
spacing for metal this wide.

5.1 Chase bank channels
-----------------------

The channels between facing banks hold the upper levels of the clock
tree and the banks' repair buffers. The hottest 5 um square there (the
north end of the first channel in run 016) draws 11.8 uW/um2, 30 times the
mean of the Chase's logic, which is 16.8 uA/um2 at 0.7 V. The figures
below use the sheet resistances of the sign-off extraction (M1 1.268, M2
0.832, M5 0.463 ohm a square).

A rail pair (M1 and M2, 0.018 um each) has 27.9 ohm/um, and each rail
serves one row (0.27 um), so it carries ``i = J h`` = 4.5 uA/um in that
square. A rail fed from both ends by straps ``p`` apart drops
``i r p^2 / 8``, and a rail end of length ``L`` fed from one side drops
``i r L^2 / 2``. The M5 straps carry the rails' current to the M6 pairs,
and a strap end of length ``d`` past the last pair drops
``J p r5 d^2 / 2`` with ``r5`` = 3.86 ohm/um.

.. table:: Drop terms in the hottest channel square

   ===========================  ==========  ==========  ==============
   Term                         Length um   Core grid   Channel grid
   ===========================  ==========  ==========  ==============
   rail between straps          5.4         0.46 mV     0.46 mV
   rail end beside a bank       5.5         1.9 mV      under 0.5 mV
   M5 strap past the last M6    3.3         1.9 mV      under 0.2 mV
   ===========================  ==========  ==========  ==============

A pitch of 8 um would keep the rail term under 1 mV at this density, so
the channels keep the core's 5.4 um. The core pattern lost its margin at
the ends. Its straps fall inside the banks' halos at the channel edges,
so rails there ran up to 5.5 um past the last strap, and its last M6 pair
stood 3.3 um below the north edge of the core. The Chase grid therefore
adds a strap wherever a rail runs more than half a pitch past its last
strap (both edges of the first and the third channel, four straps a
net), and one M6 pair along the north edge of the core, which
crosses the banks above their M4 obstructions and joins every channel
strap and macro strap at its end. The 2.16 um gaps between bank pairs are
the two halos and hold no rows, so they take no strap. Each bank draws
its 7.0 mW through its own M4 rails and the macro grid's M5 straps.

The map below shows the larger drop of the two rails at each cell pin,
from blue (none) to red (1% of the supply), before and after the change.
The worst pins moved from 8.88 mV (1.27%, the clock buffers and repair
buffers at the north end of the first channel) to 1.82 mV (0.26%), in the
Chase's ir run on the rebuilt layout (runs/017).

.. figure:: images/ebro_chase_ir_run016.png
   :width: 60%

   Chase drop with the core pattern alone (run 016).

.. figure:: images/ebro_chase_ir_grid.png
   :width: 60%

   Chase drop with the channel grid (runs/017).

6. Scan
=======

Every DFFHQN flop is replaced by the SDFH of the same drive after the
grid is built. SDFH has only QN, so the shift data inverts at every stage.
After global placement the flops of each clock domain are split by x into
the domain's chains. A chain runs in a serpentine through bands of ten
rows, north through the west half of its slice and back south through the
east half, so that both of its ends lie at the south edge with the scan
ports. A chain never ends on the first stage of a synchronizer, and
``scan_en`` gets a buffer tree from the repair that follows.

.. table:: Scan chains

   ==============  ==========  =======================  ===================
   Level           Chains      Domain                   Flops a chain
   ==============  ==========  =======================  ===================
   ``ebro_lane``   0 to 7      core_clk                 716 to 720
   ``ebro_chase``  0 to 7      core_clk                 320
   ``ebro_fec``    40 to 42    core_clk                 1,265 to 1,266
   ``ebro_fec``    43          fabric_clk               52
   ==============  ==========  =======================  ===================

7. Status
=========

All three levels are placed from their synthesized netlists: the lane at
53,583 cells, the Chase at 22,592 cells, and the top against the placed
partitions' slow views. The slacks are at the slow corner with ideal
clocks and are recorded in ``runs/``. Routing has not been run, so pin
access under the register files' M5 straps and the M7 demand over the
lanes are unchecked.

.. figure:: images/ebro_fec_place.png
   :width: 40%

   Placed top with the partition abstracts and the keep-out.

.. figure:: images/ebro_chase_place.png
   :width: 60%

   Placed Chase partition with its eight banks along the north edge.

.. figure:: images/ebro_lane_place.png
   :width: 60%

   Placed lane with its two register files turned along the north edge.
