.. ==========================================================================
.. 005-real-partitions.rst : lane and Chase placed from their netlists
.. ==========================================================================

=============================================
Run 005: lane and Chase from their netlists
=============================================

1. Inputs
=========

The Chase was placed from its netlist of 23,652 cells (RVT, LVT and SLVT)
and the lane from three netlists in turn: the first synthesis (75,901
cells), the RTL of commit 2bd390a (77,528 cells) and that of commit
3c4dc5a (59,869 cells). The two later lanes were synthesized from clean
exports of those commits. Every level ran floorplan to placement with the
functional SDC (30 ps setup uncertainty, 5% derates, 10% on the SRAMs),
scan flops swapped and chains stitched. Slacks are at the slow corner with
ideal clocks and placement parasitics, and the SRAMs have a typical view
only, so every figure is an estimate.

2. Chase
========

2.1 Macros off the site columns
-------------------------------

The first Chase placement met setup by 3.3 ps. A new check of the placed
macros then found seven of the eight banks off the site columns, since the
bank width (16.72 um) and the pair channel are no whole number of sites:

::

   check macros         FAIL  8 macros, misplaced: {u_store.g_bank\[1\].u_ram.u_ram:fixed=1,grid=0,inside=1} ...

The second register file of the lane stood off by the same cause. Every
macro now starts on a site column, with the gaps rounded up. The placement
that followed missed by 107.4 ps on the path that synthesis had already
named, from ``u_select.magnitude[216]`` through the pattern syndromes to
``u_engine.pattern_q[3][5]`` (26 cells). The flop at its start drove
13.9 fF at 223 ps of slew, because the placement stage had no setup repair
and the scan flops could not be sized (``SDF*`` was a dont-use pattern).

2.2 Setup repair, port buffers and chain ends
---------------------------------------------

Placement now ends with ``repair_timing -setup`` and only the falling-edge
scan flops (``SDFL*``) stay unused, which gave +69.8 ps. The partitions
then buffer every port after stitching (800 input and 76 output buffers in
the Chase), and each chain runs north through one half of its slice and
back south through the other, so that its scan_out lies near the south
edge. Both were for the top (run 006) and cost the Chase about 20 ps.

The scan walk of the floorplan check first failed on six Chase chains,
because repair had put inverter pairs on the shift path. The walk now
passes inverters as well as buffers.

3. Lane
=======

The lane misses by far more than placement can recover. Logic makes up
900 to 1,100 ps of each failing path and wire about 100 ps. The deep paths
of the latest lane (3c4dc5a) are given below, for the owners of the lane
RTL.

.. table:: Deepest lane paths after placement (3c4dc5a)

   ==================================================  ===================================================  =====  ========
   Start                                               End                                                  Cells  Slack ps
   ==================================================  ===================================================  =====  ========
   ``in_record[72]``                                   ``u_buffer.entry_age[28]``                           38     -445.7
   ``in_record[72]``                                   ``flip_out_credit``, ``stat_late_flip``              41-44  -440.0
   ``in_record[72]``                                   ``u_buffer.g_entry[*].stored``, ``entry_valid``      37-42  -428.9
   ``u_race_filter.g_stage[6].g_dest[2].entry[13]``    ``u_commit.credit[4]``                               43     -415.9
   ``in_record[72]``                                   ``u_commit.flip_out_record[70]``                     37     -365.3
   ``u_commit.stage_syndrome[6]``                      ``u_commit.g_decoder[0].u_decode.locator_second_q``  22     -361.1
   ``u_race_filter.g_stage[1].g_dest[0].entry[13]``    ``u_commit.u_stall_table.g_entry[*].entry_flag``     34-38  -357.4
   ``in_record[72]``                                   ``u_buffer.g_entry[*].u_entry_gate`` (ICG enable)    35-41  -356.6
   ``in_record[11]``                                   ``u_commit.stage_dirty[5]``                          33     -330.6
   ==================================================  ===================================================  =====  ========

The insertion of a network record into the flip queue, from the record
register through the checks and grants to the entries, their clock gates
and the credits, needs a register stage in the middle. The decoder's
locator stage in ``u_commit`` runs 22 cells at 45 ps each in 16 um, so it
is logic depth alone. The two earlier netlists missed on the same insert
path (from ``in_record[43]`` and ``b_beat[2]``, 52 to 76 cells).

4. Results
==========

The runs are given below in order. Hold is with ideal clocks.

.. table:: Placement at the slow corner

   ======================================  ========  ============  =======  ========  =======
   Level and change                        WNS ps    TNS ps        Hold ps  Area um2  Cells
   ======================================  ========  ============  =======  ========  =======
   Chase, first flow                       +3.3      0             -5.3     14,090    27,423
   Chase, macros on site columns           -107.4    -1,890        -5.5     14,080    27,182
   Chase, setup repair                     +69.8     0             -5.2     14,046    26,228
   Chase, port buffers                     +46.5     0             +19.8    14,123    27,021
   Chase, chain ends at the south          +50.0     0             +19.8    14,115    27,309
   lane 75,901, first flow                 -956.8    -1,006,723    -7.3     9,875     85,329
   lane 77,528, port buffers               -538.2    -542,871      +15.8    10,114    87,536
   lane 77,528, chain ends at the south    -543.9    -476,847      +15.3    10,222    88,438
   lane 59,869, chain ends at the south    -445.7    -518,052      +5.7     8,211     69,543
   ======================================  ========  ============  =======  ========  =======

The Chase's SLVT share after repair is 8.5% and the lane's 15.5%, within
the 28% limit. The floorplan check and the placement check pass on the
last Chase and the last lane. The Chase is within the placement goal of
-47 ps and the lane is not.

5. Not checked
==============

The large swing between the first two Chase runs (+3.3 ps and -107.4 ps)
comes from a shift of the macros by less than a site, so a single
placement says little about a margin under 100 ps. Only one seed was run.
Hold at placement is with ideal clocks. Routing was not run.
