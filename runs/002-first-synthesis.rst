.. ==========================================================================
.. 002-first-synthesis.rst : first synthesis of the three levels
.. ==========================================================================

==========================
Run 002: first synthesis
==========================

1. Inputs
=========

All three levels were synthesized from a clean export of commit b0c1235,
whose RTL is that of c391169, with the sources of ``designs/NAME.json`` and
the functional SDC of each level. The partitions used the SS libraries of
RVT and LVT, and the Chase SLVT as well (section 3). At the top both
partitions were black boxes without timing, so paths into and out of them
rest on the tool's guess of 0.4 and 0.6 of the period. Slacks in the
summary are those of the layout estimate (FLOW-040). TNS in runs.csv is the
ideal-clock figure of ``report_results``, before any repair.

2. Results
==========

The figures of each level are given below, against the planned cell
counts.

.. table:: First synthesis by level

   ===========  ========  =========  =========  ==========  ==========  ===================
   Level        Planned   Cells      Registers  Area (um2)  WNS (ps)    Vt (R / L / SL)
   ===========  ========  =========  =========  ==========  ==========  ===================
   ebro_lane    21,000    75,901     5,808      8,575.7     -1,584      67,604 / 8,295 / 0
   ebro_chase   19,000    20,477     2,523      13,185.1    -151        13,996 / 3,068 /
                                                                        3,405 (16.6%)
   ebro_fec     12,000    9,044      3,850      1,433.1     -12         8,573 / 466 / 0
   ===========  ========  =========  =========  ==========  ==========  ===================

The area includes the SRAMs (two register files of 275 um2 in a lane,
eight banks of 1,404 um2 in the Chase). The top's count includes its five
partition instances.

The cells of each unit are given below, counted from the flat netlist by
instance path. A level's own row holds its port registers and glue.

.. table:: Cells per unit

   ===========  ==============================================  ========
   Level        Unit                                            Cells
   ===========  ==============================================  ========
   ebro_lane    ``u_array`` (syndrome array, record merge)      40,257
   ebro_lane    lane top level                                  13,974
   ebro_lane    ``u_commit`` (four decoders of 1,332 to 1,407,  10,525
                stall table 665)
   ebro_lane    ``u_buffer`` (hard-bit buffer, flip queue)      6,971
   ebro_lane    ``u_arrival``                                   3,109
   ebro_lane    ``u_race_filter``                               1,065
   ebro_chase   ``u_engine`` (four decoders of 1,491)           11,491
   ebro_chase   Chase top level                                 3,859
   ebro_chase   ``u_select``                                    2,594
   ebro_chase   ``u_store``                                     2,524
   ebro_fec     ``u_input``                                     3,133
   ebro_fec     top level                                       2,110
   ebro_fec     ``u_core_status``                               1,677
   ebro_fec     ``u_output``                                    1,043
   ebro_fec     ``u_flip_network``                              684
   ebro_fec     ``u_ahb_regs``, ``u_stall_arbiter``,            381
                ``u_scoreboard``, ``u_reset``
   ===========  ==============================================  ========

The latest paths of each level are given below.

.. table:: Latest paths by the layout estimate

   ===========  ====================================  ===============================================  ======  ========
   Level        Start                                 End                                              Levels  Slack
   ===========  ====================================  ===============================================  ======  ========
   ebro_lane    ``in_record[110]``                    ``u_buffer/g_entry[3].u_entry_gate/u_icg/ENA``   65      -1,584 ps
   ebro_lane    ``u_buffer/own_q2``                   port ``dec_valid``                               1       -511 ps
   ebro_lane    ``stat_race_drop[1]``                 port ``stat_race_drop[1]``                       1       +69 ps
   ebro_chase   ``u_engine/pattern_q[0][13]``         ``u_engine/g_decoder[0].u_decode/syndrome[13]``  1       -94 ps
   ebro_chase   ``u_select/magnitude[114]``           ``u_engine/pattern_q[3][10]``                    26      -92 ps
   ebro_chase   port ``scan_in[0]``                   port ``scan_out[0]``                             0       -9 ps
   ebro_chase   port ``syndrome[1]`` of a decoder     ``locator_second_q[6]``                          24      +2 ps
   ebro_fec     ``u_lane0/scan_out[0]`` (box)         port ``scan_out[0]``                             0       +1 ps
   ebro_fec     ``u_stall_arbiter/last_lane[0]``      ``u_chase/stall_syndrome[6]`` (box)              11      +5 ps
   ebro_fec     ``u_core_status/held[6]``             ``u_core_status/count[95]``                      17      +5 ps
   ===========  ====================================  ===============================================  ======  ========

3. Decisions
============

3.1 SLVT for the Chase
----------------------

On RVT and LVT alone the Chase missed by 227 ps (20,390 cells, TNS
-110,617 ps). With SLVT added it missed by 151 ps at 16.6% SLVT cells,
within the 28% limit, so the Chase level reads SLVT from now on. The rest of
the miss is the depth of the path from the magnitude selection through the
pattern syndromes into ``pattern_q`` (26 levels), which a library cannot
close. The scan feedthrough (``scan_in`` straight to ``scan_out``) misses
by 9 ps only because the chains are not yet stitched. Once they are, the
path starts at a flop.

3.2 The lane is over its plan
-----------------------------

The lane has 3.6 times its planned 21,000 cells. The syndrome array alone
has 40,257, above the 35,000 that the design review foresaw for it, and
the lane's own top level 13,974. Its latest path runs from the network
record register through the flip-queue insert logic (arrival checks and a
chain of grants over the sources' shares) to the enables of the queue
entries' clock gates, 65 levels and 2.3 ns. The insert must be split over
two cycles in the RTL, since no setting of synthesis gains 1.6 ns.
``dec_valid`` leaves the lane from a register that also drives 130 loads
inside it, which the estimate times at 600 ps of slew. A copy of the
register for the port removes that. Both are RTL changes for the lane's
owner, and the floorplan must be redone from the counted size.

3.3 Unread registers
--------------------

The register record lists 1,197 register bits of the lane that nothing
reads (``u_array/tag``, 1,024 bits, ``u_array/tag_known``, 128,
``u_commit/pending_address``, 40, ``u_array/base_at_read``, 5) and four of
the Chase (``soft_chunk_q[4]``, ``u_store/fetch_age_q``). They have no cell
and should leave the RTL.

4. Not checked
==============

Synthesis times no hold. The top's paths to and from the partitions rest
on guessed box timing until the partitions' slow views are read. The
reads past the end of a vector that SV-276 reports (``ebro_lane_commit.sv``
lines 342 to 353, ``ebro_stall_table.sv`` line 111, ``ebro_core_status.sv``
line 167) leave values that the netlist may choose freely.
