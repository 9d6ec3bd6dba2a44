.. ==========================================================================
.. 008-smaller-lane.rst : lane of e5f5805 and the top against it
.. ==========================================================================

=========================================
Run 008: the lane of e5f5805 and the top
=========================================

1. Inputs
=========

The lane RTL of commit e5f5805 (three decoders, a claim stage and a record
preparation stage) was synthesized from a clean export into 53,360 cells
and placed with the flow of run 007. The top netlist and the Chase
placement were those of run 006, and the top was placed again against the
new lane's views. Slacks are at the slow corner with ideal clocks, on
typical-only SRAM views, so they are estimates.

2. Lane
=======

The lane now misses by 237.0 ps, against 445.7 ps at 3c4dc5a. Logic still
makes up 850 to 1,000 ps of every failing path. The deep paths are given
below, for the owners of the lane RTL.

.. table:: Deepest lane paths after placement (e5f5805)

   =======================================  =====================================================  =====  ========
   Start                                    End                                                    Cells  Slack ps
   =======================================  =====================================================  =====  ========
   ``lane[1]``                              ``stat_late_flip[2]``, ``u_buffer.credit_free[2]``     37-43  -237.0
   ``lane[1]``                              ``u_buffer.entry_age[11]``                             37     -236.8
   ``lane[1]``                              ``u_buffer.g_entry[*].stored[11..13]``                 39-43  -228.5
   ``u_commit.stage_syndrome[18]``          ``u_commit.g_decoder[1].u_decode.locator_second_q``    25     -224.0
   ``phase[0]``                             ``u_commit.stage_dirty[6]``                            23     -222.7
   ``in_record[35]``                        ``u_commit.credit[10]``                                33     -215.1
   ``period_chunk[4]``                      ``u_commit.u_stall_table.g_entry[3].entry_flag``       25     -175.3
   ``lane[1]``                              ``u_buffer.g_entry[*].u_entry_gate`` (ICG enable)      31-37  -158.4
   =======================================  =====================================================  =====  ========

``lane`` is the register of the ``lane_id`` pins. It is constant in each
instance, but one lane SDC serves all four, so the paths behind it are
timed as any other. The queue insert also misses from ``in_record``
(-206.9 ps into ``u_buffer.entry_valid[14]`` in the second run), so its
depth, not the register, is what must be cut. The decoder's locator stage
in ``u_commit`` misses by 224 ps in 39 um on depth alone.

3. Top
======

The die shrank to 312.174 um by 499.500 um. The top misses only on the
rst_n port path of run 006 (-105.0 ps), and the scan outputs of the Chase
and lane 0 miss by 30 ps:

::

   u_chase/rst_n   rst_n        max_delay      -105.0  setup 439.6  11 buffers  430 um
   scan_out[6]     u_lane0/clk  output_delay   -30.8   launch 374.0  7 buffers  249 um

The partition reset register meets at ``u_chase/rst_n`` by 100.4 ps.

4. Chains ordered by their pins
===============================

One change was tried and taken back. The slices of each domain were handed
to the chains in the order of their scan_out pins, so that each chain
would end near its own pin. The lane's worst scan output at the top went
from -30.8 ps to -9.1 ps, but the Chase's went from -30.4 ps to -60.2 ps
and ``scan_in[36]`` into the Chase then missed by 30.5 ps, because a chain
may now start far from its scan_in pin. The flow stays with slices in
chain order.

5. Results
==========

The runs are given below.

.. table:: Placement at the slow corner

   ======================================  ========  ==========  =======  ========  =======
   Level and change                        WNS ps    TNS ps      Hold ps  Area um2  Cells
   ======================================  ========  ==========  =======  ========  =======
   lane 53,360                             -237.0    -129,916    +15.8    7,465     63,038
   lane 53,360, chains by pin              -224.7    -153,092    +15.3    7,450     62,557
   top against lane 53,360                 -105.0    -189.3      +34.7    82,053    18,590
   top, chains by pin                      -113.2    -273.1      +33.5    82,050    18,524
   ======================================  ========  ==========  =======  ========  =======

The lane's SLVT share is 11.8%. The placement check and the floorplan
check pass on the lane (53.66% sized, 60.28% placed).

6. Not checked
==============

The top netlist was not synthesized again against the new lane views.
Only one seed was run, and the change of section 4 moved the lane's own
slack by 12 ps with no cause in the lane, which gives an idea of the noise.
