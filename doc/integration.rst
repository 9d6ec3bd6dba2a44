.. ==========================================================================
.. integration.rst : hand-off views and integration notes
.. ==========================================================================

====================
Ebro-FEC integration
====================

1. Views
========

Ebro-FEC is delivered as a hardened top level (``ebro_fec``) that holds
four instances of the lane partition (``u_lane0`` to ``u_lane3``) and one of
the Chase partition (``u_chase``). The top's GDS has both partitions merged
in, so a parent needs only the top's views. The partitions' views are
delivered as well, for flat timing and for checks inside the top.

1.1 Files
---------

``make handoff`` writes the views of each level ``NAME`` into
``build/handoff/NAME`` from the routed databases under ``PNR_ROOT`` and
the level's sign-off run under ``HANDOFF_SIGNOFF`` (``build/signoff``, or
``build/signoff-release`` for the release runs). The files of each level
are given below. None of them is committed.

.. table:: Views of each level

   =======================================  ========================================================
   File                                     Content
   =======================================  ========================================================
   ``NAME.gds``                             routed layout, cells merged, partitions merged at the top
   ``NAME.def``                             routed layout that the sign-off run read
   ``NAME.lef``                             abstract, supply pins and obstructions
   ``NAME_SS.lib`` and TT, FF               timing view of one corner
   ``NAME.v``                               routed netlist, scan stitched
   ``NAME_SS.spef`` and TT, FF              parasitics that the sign-off run extracted and timed
   ``NAME.func.sdc``, ``NAME.shift.sdc``    constraints of each mode
   ``NAME.abstract.sdc``                    constraints that the timing views were written from
   ``NAME.sdc``                             the body that the three files above source
   ``manifest.csv``                         size, sha256, source, commit and run of every file
   =======================================  ========================================================

The partitions' LEF and Liberty files are the abstracts that ``make
pnr-abstracts`` writes. The top's are written by ``make handoff`` in the
same way. The LEF comes from the routed database with every layer in use
blocked over the outline. Each Liberty file is written in a session of its
own with only that corner's libraries loaded, because a session with
several corners gives every view the slow clock-to-output. The
constraints for the views (``NAME.abstract.sdc``) leave out the driving
cells, which would otherwise be counted into every arc of the view.

The SPEF files are copies of the files that the level's sign-off run
extracted and timed (``HANDOFF_SIGNOFF/NAME/parasitics/CORNER.spef``),
and the manifest names each one's source. The sign-off run writes the
same file for SS, TT and FF: the kit's extraction rules hold one process
model, and the run sets the cut resistances on it. The three files of a
level are therefore byte for byte the same, and the corner names do not
stand for three RC models. The delay of each corner comes from its cell
libraries alone. The SPEF names the nets of ``NAME.v``: the flat timing
of run 022 annotated every loaded net of the delivered netlists with
these files.

The top's Liberty views are timed on the top's signed-off SPEF of their
corner; the session stops when a loaded net of the layout is left
unannotated. The partitions' Liberty views are the abstracts that the
top was built and signed off with, written from the flow's own
extraction (section 8).

The flow itself extracts the routed layout once, in its final stage,
without cut resistances (``build/pnr/NAME/final.spef``). That file serves
the in-flow timing and the partition abstracts only and is not handed
off.

The register files and RAM banks (``fakeregfile_128x64``,
``fakeram_256x128``) have no layout in the kit. Their cells in every GDS
are empty, and only their LEF outlines and pins stand in for them.

1.2 Manifest and check
----------------------

Each row of ``manifest.csv`` names the file, its size and sha256, the file
it was copied from, the commit of the checkout that collected it and the
run record that the layouts belong to (``HANDOFF_RUN``, by default the last
row of runs/runs.csv). The last column names every sign-off run that read
the same file, or ``not read``.

The target compares every collected file with the sha256 that each
sign-off report (``build/signoff/NAME/report.json``) gives for it. It fails
when a file or a report is missing, when a file differs from the one a
sign-off run read, or when a level's own run read a layout file that the
hand-off lacks, or a level's GDS or DEF that its own run did not read.
``make handoff-check`` repeats the comparison on the collected folders,
and ``make handoff-fault`` shows that it refuses a lane folder with a
changed SDC, one with a SPEF removed, one whose SPEF differs from the
sign-off run's file while its manifest agrees with it, and one whose GDS
names a layout folder that the lane's run did not read.
It also fails when a level's report is not of a whole run, or when a
handed-off SPEF no longer equals the file in the sign-off run's folder.

The sign-off reads the top's GDS and DEF, the partitions' GDS, LEF and
Liberty, and the constraints of each mode, and writes the SPEF files. It
does not read the netlists or the top's own LEF and Liberty, so the check
cannot tie these to a sign-off run by checksum. They are written from
``final.odb``, which the same final stage wrote with the DEF.

2. Floorplan
============

2.1 Outlines and placement
--------------------------

The die and the partitions are derived in doc/floorplan.rst. The outlines
and the placement of each instance in the routed top are given below.

.. table:: Outlines and placement

   ==============  ==================  =================  ===========  ============
   Instance        Cell                Outline um         South y um   Orientation
   ==============  ==================  =================  ===========  ============
   top             ``ebro_fec``        270.702 x 433.080  0            R0
   ``u_chase``     ``ebro_chase``      226.8 x 119.88     276.48       R0
   ``u_lane0``     ``ebro_lane``       226.8 x 58.86      211.68       R0
   ``u_lane1``     ``ebro_lane``       226.8 x 58.86      146.88       R0
   ``u_lane2``     ``ebro_lane``       226.8 x 58.86      69.66        MX
   ``u_lane3``     ``ebro_lane``       226.8 x 58.86      4.86         MX
   ==============  ==================  =================  ===========  ============

Every partition starts at the east edge of the 26.352 um west strip.
Lanes 2 and 3 are mirrored about the x axis, so that one lane LEF serves
all four instances with its spine pins facing the spine.

2.2 Pins and layers
-------------------

The ports on each edge are listed in doc/floorplan.rst, section 4. The
layers of the pins on each edge are given below.

.. table:: Pin layers

   ==============  ======  ====================  ==========================
   Level           Edge    Layers                Ports
   ==============  ======  ====================  ==========================
   ``ebro_lane``   west    M4                    ``soft_*``
   ``ebro_lane``   east    M4                    ``dec_*``
   ``ebro_lane``   south   M5                    all others
   ``ebro_chase``  west    M2, M4, M6            ``soft_*``, below the banks
   ``ebro_chase``  south   M5                    all others
   ``ebro_fec``    west    M4, M6                ``soft_*``
   ``ebro_fec``    east    M4, M6                ``dec_*``
   ``ebro_fec``    south   M5, M7                all others
   ==============  ======  ====================  ==========================

Every partition port is driven or loaded by a BUFx3 of its own beside the
pin, so the views stay valid under long top-level wires. The lanes'
``lane_id`` pins are tied in the top to the instance number.

2.3 Macros
----------

Each lane holds two ``fakeregfile_128x64`` register files, upright and
back to back (R0 then MY) 2.16 um apart, centred on the lane's north edge.
The Chase holds eight ``fakeram_256x128`` banks in one row along its north
edge, in pairs whose pin edges face each other across a 20.52 um channel
of logic. Every macro is placed FIRM on a site column with a halo of one
row (1.08 um).

2.4 Layers left to the parent
-----------------------------

The partitions route signals on M2 to M6 and their LEFs block M1 to M6
over the whole outline. Top-level signals cross the partitions on M7, which runs
north to south. M8 and M9 carry only the top's power grid, and the top's
LEF blocks M1 to M9 over the die. A parent can therefore route over the
top only on layers above M9, and must reach the top's pins at the die
edge.

The north strip holds a 30 um square keep-out on the north edge, with its
west edge at 74.574 um. It is a hard placement blockage with routing
obstructions on M1 to M5 and has no cells or rows. Wiring on M6 and above
may cross it.

3. Port budgets
===============

Every port of a partition is timed against a budget, an input or output
delay counted from the mean clock arrival at the partition's registers
(``at_mean_arrival`` in the SDC). One lane set serves all four instances,
and each lane budget was first taken at the instance farthest from the
top register of its group. The Chase has its own set. The minimum delay
is 0 ps at every port, so hold across a boundary is judged only in flat
timing.

The first budgets were cut from floorplan distances, with the repeated M7
wire delay of the platform's layer table. The first flat timing of the
routed top (runs/013) met every boundary, but the top's side of each path
used far more than its budget. Every setup budget was then moved once, so
that each boundary's flat slack is shared evenly between the partition and
the top, and the budgets have been frozen since. The derivation, the
values before and after, and the slack at each boundary are recorded in
doc/budgets.rst and runs/013. The values in force stand in
``constraints/ebro_lane.sdc`` and ``constraints/ebro_chase.sdc``, which are
handed off with each partition.

4. Clocks
=========

4.1 Clock ports
---------------

The top has two clock ports. Every partition has one, ``clk``, which is on
core_clk. The periods of each mode are given below.

.. table:: Clocks

   ===============  ============  ==========  ===========  ==================
   Port             SDC clock     func        shift        Uncertainty
   ===============  ============  ==========  ===========  ==================
   ``clk``          core_clk      0.941 ns    8 ns         setup 30, hold 8 ps
   ``ahb_hclk``     fabric_clk    2.5 ns      8 ns         setup 75, hold 8 ps
   ===============  ============  ==========  ===========  ==================

The two clocks are asynchronous. Each crossing passes a two-stage
synchronizer or is qualified by a synchronized handshake, and its path is
bounded by one core period with the clock latency ignored.

4.2 Insertion delay
-------------------

Each partition has its own clock tree from its ``clk`` pin, and its
Liberty views give that tree's delay as the clock-tree path of the pin.
The top's tree was built with these views in place and balances each
partition pin against that delay, so that the registers inside the
partitions are clocked close to the top's own registers. The arrival at the registers
from the top's ``clk`` port, as the flat timing of run 037 measured it on
the sign-off runs' parasitics, is given below (build/flat/final, section
``latency by instance``, both modes alike).

.. table:: Clock arrival at the registers of each instance (ps)

   ==========  =======  ========  =======  =======  ========  =======  =======
   Clock       Owner    SS early  SS mean  SS late  FF early  FF mean  FF late
   ==========  =======  ========  =======  =======  ========  =======  =======
   core_clk    top      454.4     501.6    565.6    237.4     272.9    311.3
   core_clk    u_chase  459.9     501.4    546.6    251.9     278.5    312.3
   core_clk    u_lane0  421.2     463.4    559.9    234.2     258.3    311.3
   core_clk    u_lane1  422.8     465.5    562.5    231.9     255.9    308.8
   core_clk    u_lane2  422.0     464.4    561.2    233.1     257.0    309.9
   core_clk    u_lane3  422.8     465.0    561.5    235.8     259.8    312.9
   fabric_clk  top      112.6     125.2    138.1    54.8      62.4      69.8
   ==========  =======  ========  =======  =======  ========  =======  =======

The mean arrivals of the six core_clk owners lie within 39 ps of each
other at SS and 23 ps at FF. The lanes are clocked earliest, and the
Chase level with the top. A parent that clocks Ebro-FEC must count the
top's core_clk insertion delay of about 502 ps at SS and 273 ps at FF.

4.3 Flat timing
---------------

The sign-off times the top by the partitions' Liberty views, so it does
not see paths inside a partition together with the top's tree. ``make
flat-timing`` times the top with every partition netlist in place, each
instance with the SPEF of its level's sign-off run at the session's
corner. Its per-instance slack is given below.

.. include:: timing_tables.rst

5. Resets
=========

5.1 Reset behaviour
-------------------

Each reset is asynchronous at its pin and active low. Its fall clears a
two-flop synchronizer in the top at once, and its release passes through
that synchronizer on the reset's own clock. The logic behind it is reset
synchronously, and the partitions receive their ``rst_n`` from the top's
three-stage partition reset path. The behaviour of each reset alone, and
of both together, is given below.

.. table:: Resets

   ===================  ===========================  ===========================  ========================
   Item                 ``rst_n`` alone              ``ahb_hresetn`` alone        both together
   ===================  ===========================  ===========================  ========================
   minimum length       16 ``clk`` cycles            8 ``ahb_hclk`` cycles        each its own minimum
   clears               framing, partitions,         register block, settings     everything listed
                        counters, ``CHASE_MAX``,     to their defaults,           in both columns
                        core side of the handshake   fabric side of the
                                                     handshake
   keeps                settings, SRAM contents      counters, all core state     SRAM contents
   internal release     2 or 3 ``clk`` edges after   2 or 3 ``ahb_hclk`` edges    each on its own clock
                        ``rst_n`` rises              after ``ahb_hresetn`` rises
   first transfer       a beat at the third rising   the first bus transfer,      as in each column
   taken                edge of ``clk``              held in its address phase
                                                     until the block is ready
   ===================  ===========================  ===========================  ========================

``ahb_hreadyout`` is low from the fall of ``ahb_hresetn`` until the
register block leaves reset, unlike the AHB-Lite recommendation. The system
must drive ``ahb_hready`` from that output while no other subordinate owns
the data phase. A transfer whose address phase another subordinate ends
during the fabric reset gets the two-cycle ERROR response at once, with
``ahb_hreadyout`` high in its second cycle, whatever the core's reset
(doc/specification.rst, section 6.2). A counter read while the core is in
reset returns 0 without the handshake.

5.2 Demapper after a core reset
-------------------------------

The demapper must hold ``soft_valid`` low while ``rst_n`` is low and for
the first two rising edges of ``clk`` after it rises. The first beat after
that is beat 0 of chunk 0 and must be beat 0 of a line chunk. After a core
reset alone with the line running, the demapper restarts at a chunk
boundary. Rows of chunks 0 to 6 after the reset hold virtual halves from
before it, so they are never decoded or offered to the Chase, and a bit
that lies in none of the decoded rows is output as received
(doc/specification.rst, section 6.1). ``dec_valid`` rises with beat 0 of
chunk ``SLOTS`` (chunk 14 at three decoders).

6. Scan
=======

Scan is mux-D and covers every flop except the four of the two reset
synchronizers, whose asynchronous clear no scan flop has. The scan flops are
SDFH, which has only QN, so the shift data inverts at every stage of a
chain. The chains of each level and their ports at the top are given below.

.. table:: Scan chains

   ==============  =============  ==========  ================  =====================
   Level           Top chains     Clock       Flops a chain     Ports at the level
   ==============  =============  ==========  ================  =====================
   ``u_laneL``     8L to 8L + 7   core_clk    788 to 789        ``scan_in[7:0]``,
                                                                ``scan_out[7:0]``
   ``u_chase``     32 to 39       core_clk    320               ``scan_in[7:0]``,
                                                                ``scan_out[7:0]``
   top             40 to 42       core_clk    1,265
   top             43             fabric_clk  52
   ==============  =============  ==========  ================  =====================

The top brings all 44 chains out on ``scan_in[43:0]`` and
``scan_out[43:0]``. Shift runs at 8 ns on both clocks (125 MHz). ``scan_en``
high selects the scan input of every flop and opens every clock gate.
``test_mode`` bypasses the reset synchronizers, so the reset pins act on the
logic directly. ``scan_en`` and ``test_mode`` must be 0 in functional mode
and 1 through every shift cycle. The tester must hold ``rst_n`` and
``ahb_hresetn`` high during shift, because with ``test_mode`` high a low
reset would clear the chains. Every chain was flushed in simulation at every
level (``make scan-shift``, run 037).

7. Power
========

7.1 Supplies and grids
----------------------

Every level has one supply pair, ``VDD`` and ``VSS``.
The partitions bring them out as M6 straps, and the top as its M9 straps,
1.6 um wide at a 10.8 um pitch with the pair 1.0 um apart. The grid of
each level is described in doc/floorplan.rst, section 5.

7.2 Static drop and power
-------------------------

The 3% static drop allowed on each rail is shared out as 2% for the top
and 1% for a partition. The top's analysis draws each partition's power
at its M6 pins. The drop of each level, and the sum of a partition's drop
and the top's, are given below (run 037, typical corner, testbench
workload). A sum adds the partition's worst drop to the top's drop at the
point where the top draws that partition's power (``make ir-sum``).

.. table:: Static drop and power, run 037

   ==============  =========  =========  ==================================
   Level           VDD        VSS        Power
   ==============  =========  =========  ==================================
   ``ebro_lane``   0.67 %     0.67 %     31.15 mW each
   ``ebro_chase``  0.25 %     0.25 %     64.28 mW
   top grid        1.20 %     1.68 %     12.6 mW in the top's own cells
   lane + top      1.84 %     2.35 %
   Chase + top     1.44 %     1.85 %
   whole block                           201.50 mW
   ==============  =========  =========  ==================================

The sums add each level's worst point, which need not coincide, so they
overstate the drop. Every sum stays under 3%. The IR analysis adds 2 mW
for each register file and 4 mW for each bank to the simulated power.

8. Limits of these views
========================

The points below were not checked, or rest on estimates.

* The register files and banks have a typical Liberty view only, which
  stands for every corner. Their cells take a derate of 10% instead of 5%,
  and every timing, power and IR figure is an estimate.
* The DRC deck runs on a sample of windows, a fifth of them (36 of the
  lane's 138, 56 of the Chase's 276, 247 of the top's 1,232, run 037).
  Over the whole die only V0.M1.AUX.3 and the M1 to M3 gaps of the design
  manual's rules M1.S.1 to M1.S.5 were measured (flow/layout_rules.py, no
  marker at any level); the deck's other rules were not checked in the
  other windows.
* The flow's extraction uses the kit's rules with no cut resistance,
  because the technology LEF gives none. The sign-off's extraction sets
  it. The delivered SPEF and the flat timing are the sign-off's; the
  partitions' Liberty views, which the top was built and signed off with,
  and the in-flow timing rest on the flow's extraction. On the release
  layouts the flow's files hold 5 to 8% more wire capacitance and 1 to 2%
  less resistance than the sign-off's, and the flat worst slack moves by
  at most 2.7 ps between them (runs/022-signoff-parasitics.rst).
* The top's Liberty view leaves out the constraints with ``-to``, which
  are the bounds on the clock-domain crossings. The view may therefore be
  too tight on those paths.
* The port delays of every SDC are set through ``at_mean_arrival`` of the
  sign-off command's SDC helper (``/opt/signoff/sdc.tcl``), which the
  receiving flow must also provide.
* Hold across a partition boundary and paths through a partition are
  judged only by the project's flat timing, not by the sign-off.
* The top's IR figure counts the partitions' power only in a whole run,
  whose levels check needs the partitions' runs. An ir check alone
  (``--only ir``) without them takes no power for the partitions.
