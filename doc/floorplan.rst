.. ==========================================================================
.. floorplan.rst : die, partition sizes, channels, pins, grid and clock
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
scripts in ``flow/`` compute the Chase's and the top's sizes from the
synthesized netlists, and keep the lane's frozen rows (section 2.1).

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
1.08 um. The Chase's height is the smallest even number of rows whose area
holds the netlist's cells and SRAMs at the target utilization. Plain flops
are counted at the area of their scan twin (DFFHQNx1 0.2916 um2, SDFHx1
0.3645 um2), because the swap comes after the die is fixed. Buffers, taps
and the clock tree come on top. The lane keeps the 210 rows for which
release 1.0's netlist was sized at 53.6%, because its outline is frozen
(``frozen_rows`` in flow/ebro_lane.tcl). The flip credits' cells fill it
to 59.6%.

The sizing of the placement of run 034 is given below.

.. table:: Partition sizing

   ==============  ========  ===========  ===========  ========  ==========  ==========
   Partition       Target    Cells um2    SRAMs um2    Rows      Sized       Placed
   ==============  ========  ===========  ===========  ========  ==========  ==========
   ``ebro_lane``   54 %      7,024.1      561.8        210       59.56 %     64.2 %
   ``ebro_chase``  52 %      2,501.7      11,235.8     436       51.95 %     53.7 %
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

The M5 straps over the logic stand 0.309 um from the core's edge at every
level. The via stacks from the rails to them land on M3 pads 90 nm wide
and 34 nm tall, whose ends are short edges: the design manual wants 25 nm
between such an end and the side of an M3 wire (rule M1.S.2, which M3
follows), and the technology LEF lets the router come to 18 nm. At this
offset the nearest track wire that the router may lay beside a pad end
lies 30 nm from it. The Chase's straps at rail ends stand where the rows
end, and the pads of two of them (VDD, at the west edges of the
second and sixth banks) would have a track's wire 21 nm from their west
ends: the grid stage keeps the router off that track over each such pad
(flow/pad_keepout.tcl, 318 keep-outs of 18 by 34 nm).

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

7. Clock
========

7.1 Trees
---------

Every level builds its own tree in the clock tree stage (flow/cts.tcl and
``tools/hooks/clock_tree.tcl``) with the settings of its ``Clock tree and
repair`` block, which are the same at every level: a skew target of 25 ps
and a sink slew of 50 ps, a non-default rule on the root only, and clock
wires estimated on M5. The tree is routed on M4 to M6 in the partitions
and on M4 to M7 at the top. The stage leaves every ICG cell and the
fractional-drive cells out of use, so no tool step inserts a clock gate of
its own: the gates are the kit ``ICGx1`` cells that the RTL places
(``ebro_clock_gate``), and each gate drives a subtree of its own. After
routing, ``tools/hooks/routed_repair.tcl`` evens the routed tree out
against the 50 ps sink slew (``repair_clock_tree``) before the routed
timing repair, which keeps a hold margin of 10 ps. The SDCs set 30 ps of
setup uncertainty on core_clk (75 ps on fabric_clk) and 8 ps of hold
uncertainty, and derates of 0.95 and 1.05 (0.90 and 1.10 on the
memories).

The trees are given below. The buffer types are those seen on the clock
paths of the run-016 flat reports. The routed repair changes some of them
to LVT or SLVT.

.. table:: Clock trees

   ==============  ====================  ==========================  ===========  ==============================
   Level           Root                  Buffers                     Clock gates  Memories
   ==============  ====================  ==========================  ===========  ==============================
   ``ebro_fec``    ``clk`` (core_clk),   BUFx12f, BUFx16f and        8            none; the partitions' ``clk``
                   ``ahb_hclk``          BUFx24 the most, BUFx2 to                pins are sinks of the top's
                   (fabric_clk); first   BUFx10 besides                           core_clk tree
                   buffer BUFx12f
   ``ebro_lane``   ``clk``, first        BUFx6f to BUFx24, BUFx16f   39           off the tree, on the nearest
                   buffer BUFx6f         and BUFx12f the most                     register leaf, one BUFx12f
                                                                                  each
   ``ebro_chase``  ``clk``, first        BUFx2 to BUFx12, many in    21           on the tree, on a macro branch
                   buffer BUFx3          LVT or SLVT after repair                 of their own
   ==============  ====================  ==========================  ===========  ==============================

The top's eight gates are the flip network's four record gates, the stall
arbiter's offer gate, the scoreboard's result gate, the status block's
holding gate and the register port's read gate (fabric_clk). At the slow
corner the top's tree reaches the lanes' clock pins through three buffer
levels and a BUFx2 or BUFx4 leaf, at about 175 ps (late), and the Chase's
through four levels and a BUFx6f leaf, at 221 ps. Each partition's own
tree then adds 260 to 280 ps to its registers.

Left on the tree, the memories get a macro branch of their own that runs
ahead of the registers around them. In the lane the flow therefore takes
the two register files' clock pins off the net before the tree is built
(``memory_leaf_clock 1``), and joins each afterwards to the nearest
register leaf of its own clock source, the port or a clock gate's output,
with a BUFx12f of its own 2.5 um outside the macro's pin edge, since a
memory clock pin loads as much as 40 flops. Two 25 fF pins on one leaf
had given 137 ps of routed slew. The Chase keeps its eight banks on the
tree (``memory_leaf_clock 0``): hung on its few ungated leaves, they sat
80 to 140 um away from them and missed setup by 323 ps (commit 5d9c59d).
The top has no memories.

7.2 Insertion delay
-------------------

The flat timing of run 016 gives the clock arrival at the register clock
pins of each owner (the ``latency by instance`` section of ``flat.rpt``).
The means are given below in ps from the ``clk`` port. Early and late
carry the derates, so the spread between them also holds 10% of the
insertion itself, about 45 ps at SS.

.. table:: Mean clock arrival at the registers, run 016

   ==============  ============  ===================  ============  ==================
   Owner           SS mean       SS against the top   FF mean       FF against the top
   ==============  ============  ===================  ============  ==================
   top             485.0         0                    273.0         0
   lanes           436.3-439.0   -48.7 to -46.0       242.1-246.4   -30.9 to -26.6
   Chase           497.2         +12.2                277.3         +4.3
   ==============  ============  ===================  ============  ==================

The four lanes lie within 2.7 ps of each other at SS and 4.3 ps at FF,
so the one lane constraint set sees the same clock at every instance.
The tables at the end of this section give early, mean and late for each
owner, and the fabric clock.

7.3 The top's boundary registers
--------------------------------

On average the top's registers see the clock 46 to 49 ps after the lanes'
registers and 12 ps before the Chase's at SS (27 to 31 ps after and 4 ps
before at FF). The boundary registers in the spine sit at the late end of
the top's tree. The latest register clock pin of the whole design at SS is
a flip network register (548.6 ps, late), the source of the worst setup
skew is a scoreboard register (529.0 ps), and at FF the latest are
registers of the output stage (``u_output``, 310.8 and 310.9 ps). Against
the lanes' mean these registers come up to about 110 ps (late arrival)
later. The report gives arrivals by owner only, so no mean is on record
for the boundary registers as a set.

Lane inputs are launched by these registers and lane outputs captured by
them. The top's later clock therefore takes time from the top's side of a
lane input and adds time to the top's side of a lane output. For the Chase
it is the other way round, by 12 ps. The scan ports have no top register:
their paths run from the top's port straight to the partition pin, against
the register nearest the design's mean arrival (``at_mean_arrival``).

7.4 The budget revision and the clock
-------------------------------------

The one revision of the port budgets (doc/budgets.rst, section 9;
runs/013) raised every group's setup budget, which is the top's side of
the path: by 105 to 505 ps (2,820 ps over the ten lane groups, 1,370 ps
over the six Chase groups). The top's side had overrun its first budget
by 12 to 440 ps on 17 of the 18 boundary groups of run 013. The Chase's
``stat_*`` was 63 ps inside its budget and still rose by 160 ps, because
the rule shares the slack of both sides evenly.

The first budgets already allow 30 ps for the offset between the two trees
(``t_skew``). The rest of each budget is the flop's clock-to-output or setup
time, the top logic, and wire at 0.525 ps/um over the distances of the
first floorplan. Run 013 recorded no clock arrivals, so the offsets of run
016 (section 7.2), on trees built with the same settings, stand in for
them. The split that follows is given below.

.. table:: Share of the clock in the budget revision

   ============================  =========  ==============================  ============================
   Groups                        Raised by  Clock beyond the 30 ps allowed  Wire, repeaters and logic
   ============================  =========  ==============================  ============================
   lane inputs: ``soft_*``,      125-460    +16 to +19 ps: the top          the rest: 106 to 444 ps
   ``flip_in_*``, ``rst_n``,                launches 46 to 49 ps after
   ``chase_*``, ``cfg_*``                   the lanes' mean
   lane outputs: ``dec_*``,      170-365    none: the top captures 46 to    all of it, and the 76 to
   ``flip_out_*``, ``stall_*``,             49 ps later                     79 ps that the clock gives
   ``stat_*``                                                               back
   Chase inputs: ``soft_*``,     135-320    none: the top launches 12 ps    all of it, and another 42 ps
   ``stall_*``, ``rst_n``                   earlier
   Chase outputs: ``chase_*``,   160-505    none: 12 of the 30 ps allowed   all of it, and another 18 ps
   ``stat_*``
   scan, lane and Chase          105-135    no top register                 all of it: wire from the
                                                                            south edge, port buffers
   ============================  =========  ==============================  ============================

Clock arrival thus explains at most 16 to 19 ps of each of the five lane
inputs' increases, 80 to 95 ps of the 4,190 ps moved in all (about 2%).
Wire, repeaters and logic on the top's side explain the rest: the die is
433 um high against the 365 um of the first floorplan, a lane pitch is
64.8 um against 50 um, every partition port has its own buffer, and the
top's long nets carry chains of repair buffers (ten, BUFx2 to BUFx4f,
between the Chase's ``scan_out`` pin and the top port on the worst path of
run 016). Two limits apply. The lanes' ``stall_*`` and ``flip_out_*`` end
at clock gate enables in the top, whose clock pins see the clock earlier
than the top's registers, so for them the clock gives back less than the
table says and may take a part; the report gives no arrival for the gates.
And if a group's launching register sat at the very end of the top's tree
(the flip network's 548.6 ps), its clock share would be up to about 80 ps,
still under a fifth of the 460 ps of ``flip_in_*``.

7.5 A shift of the top's tree
-----------------------------

At SS in run 016 the top's registers have a mean arrival of 485.0 ps, the
lanes 436.3 to 439.0 ps and the Chase 497.2 ps, and the two worst setup
groups of the boundary are the Chase's ``scan_out`` (out, +13.5 ps) and
lane 3's ``soft_*`` (in, +55.9 ps). All five figures are those of the flat
reports. The two groups lie in opposite directions, but only the second
runs through a top register. ``scan_out`` runs from a Chase register, behind
a clock gate at 535.7 ps, through repair buffers to the top's port, against
the mean-arrival reference. No shift of the top's registers moves it, except
through that reference, which moves by an eighth of the shift at most (the
top holds 3,797 of the design's 30,113 core_clk registers).

A shift of the top's registers by ``s`` (later when positive) takes ``s``
from every group that the top launches and adds it to every group that the
top captures. The groups that limit the shift are lane 3's ``soft_*`` in
(+55.9 ps) and ``flip_in_*`` in (+72.7 ps) on one side, and lane 3's
``stall_*`` out (+78.5 ps) and ``dec_*`` out (+107.4 ps) on the other. The
worst setup slack at SS over the groups with a top register, and over the
whole boundary, is given below for a uniform shift.

.. table:: Shift of the top's registers at SS, estimated from run 016

   =========================================  ==========  ===========  ==============
   Shift                                      Top to      Partition    Whole boundary
                                              partition   to top
   =========================================  ==========  ===========  ==============
   none (run 016)                             +55.9       +78.5        +13.5
   11.3 ps earlier (the balance)              +67.2       +67.2        +13.5
   48.3 ps earlier (to lane 3's mean)         +104.2      +30.2        +13.5
   12.2 ps later (to the Chase's mean)        +43.7       +90.7        +13.5
   =========================================  ==========  ===========  ==============

A shift would therefore gain 11 ps at most, on the register-to-register
groups and none on the worst group of the boundary, and only by moving
the top's registers earlier. Aligning the top with the lanes' mean would
cost 48 ps on the lanes' ``stall_*``, and aligning it with the Chase's
would cost 12 ps on the lanes' ``soft_*``. At FF the 11 ps shift is about
6 ps, which the worst hold of a top-launched group (the Chase's
``soft_*``, +52.6 ps) takes easily. The present offset is within 11 ps of
the best one, so no shift of the top's tree is worth a change to the flow.

The one lever on ``scan_out`` is the Chase's own arrival against the
reference. A Chase tree earlier by up to about 37 ps would raise that
group, and the Chase's outputs with it, until the Chase's inputs
(``stall_*`` +86.9 ps, ``rst_n`` +87.6 ps) met it near +50 ps. That would
cost about 20 ps of hold at FF on ``chase_*`` out (+57.9 ps). This is a
change to the Chase's tree and not to the budgets, and it has not been
tried. Every figure in this section is a linear estimate from the slacks
of run 016, not a timing run.

7.6 Tables of run 037
---------------------

Sections 7.2 to 7.5 rest on run 016. The tables below are generated by
``flow/timing_tables.py`` from the flat timing output of run 037, the
record run of release 1.4, timed on the parasitics that each level's
sign-off run extracted. In it the top's registers sit 36 to 38 ps after
the lanes' and level with the Chase's at SS. They show the lane
constraint set met at every lane instance, lanes 0 and 3 farthest from
the top's registers included.

.. include:: timing_tables.rst

8. Status
=========

Every level is routed to GDS and signed off from a clean checkout in run
037, with the grid of section 5 and the trees of section 7. The routed
layouts are shown below.

.. figure:: images/ebro_fec_final.png
   :width: 40%

   Routed top with the four lanes, the Chase and the keep-out.

.. figure:: images/ebro_chase_final.png
   :width: 60%

   Routed Chase partition with its eight banks along the north edge.

.. figure:: images/ebro_lane_final.png
   :width: 60%

   Routed lane with its two register files on the north edge.
