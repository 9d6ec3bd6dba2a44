.. ==========================================================================
.. interface.rst : Ebro-FEC ports, partition ports and registers
.. ==========================================================================

===================
Ebro-FEC interfaces
===================

1. Top-level ports
==================

The top-level ports of ``ebro_fec`` are listed below by interface. Every
input but the resets is sampled on the rising edge of its clock.

.. table:: Top-level ports

   ======================  =====  ======  ====================================
   Port                    Dir    Width   Description
   ======================  =====  ======  ====================================
   ``clk``                 in     1       core clock, core_clk
   ``rst_n``               in     1       core reset, asynchronous, active low
   ``soft_valid``          in     1       beat present on ``soft_data``
   ``soft_data``           in     1024    signs [255:0], magnitudes [1023:256]
   ``dec_valid``           out    1       beat present on ``dec_data``
   ``dec_data``            out    256     decoded hard bits, sign layout
   ``ahb_hclk``            in     1       fabric clock, fabric_clk
   ``ahb_hresetn``         in     1       fabric reset, asynchronous, active low
   ``ahb_hsel``            in     1       subordinate select
   ``ahb_haddr``           in     12      byte address
   ``ahb_htrans``          in     2       transfer type
   ``ahb_hwrite``          in     1       write
   ``ahb_hsize``           in     3       transfer size
   ``ahb_hwdata``          in     32      write data
   ``ahb_hready``          in     1       bus ready
   ``ahb_hreadyout``       out    1       this subordinate ready
   ``ahb_hresp``           out    1       error response
   ``ahb_hrdata``          out    32      read data
   ``test_mode``           in     1       test mode, reset bypass
   ``scan_en``             in     1       scan shift enable
   ``scan_in``             in     44      scan chain inputs
   ``scan_out``            out    44      scan chain outputs
   ======================  =====  ======  ====================================

Scan chain ``8L`` to ``8L + 7`` belong to lane ``L``, chains 32 to 39 to the
Chase partition, chains 40 to 42 to the top's core_clk registers and chain 43
to its fabric_clk registers.

1.1 Soft input and decoded output
---------------------------------

A beat is taken at every rising edge of ``clk`` at which ``soft_valid`` is
high. Beats may be missing anywhere. The first beat after a core reset is
beat 0 of chunk 0, and ``soft_valid`` must be low while ``rst_n`` is low and
for the first two rising edges after it rises.

``dec_valid`` is high exactly 6 cycles after each beat of the input, from
the first beat of chunk ``SLOTS`` after reset on (chunk 14 at three
decoders). ``dec_data`` then carries the same beat of the chunk ``SLOTS``
earlier, corrected, except the bits of chunks 0 to 5 after a core reset
that lie in no decoded row (doc/specification.rst, section 6.1).
``dec_data`` is not defined while ``dec_valid`` is low.

2. Register map
===============

Registers are 32 bits wide at word addresses. Only 32-bit transfers
(``ahb_hsize`` = 2) to aligned addresses are supported. The table below
lists every register.

.. table:: Registers

   =======  =================  ======  ===========  ==============================
   Offset   Name               Access  Reset        Content
   =======  =================  ======  ===========  ==============================
   0x000    ``ID``             RO      0x45425246   block identifier
   0x004    ``CTRL``           RW      0x00000003   [0] decode enable, [1] Chase
                                                    enable, [31:2] read 0
   0x008    ``STATUS``         RO      see text     [0] core out of reset,
                                                    [19:16] DECODERS, other
                                                    bits read 0
   0x00C    ``CHASE_MAX``      RO      0            longest stall-to-commit time,
                                                    core cycles
   0x010    ``CORRECTED``      RO      0            corrected positions committed
                                                    by decoders and Chase
                                                    results
   0x014    ``UNCORRECTABLE``  RO      0            decodes found uncorrectable
   0x018    ``HELD``           RO      0            decodes held for slots or
                                                    credits
   0x01C    ``STALLS``         RO      0            requests taken by the Chase
   0x020    ``CHASE_COMMITS``  RO      0            Chase results committed
   0x024    ``CHASE_DROPS``    RO      0            Chase results dropped
   0x028    ``RACE_DROPS``     RO      0            records discarded as races
   0x02C    ``LATE_FLIPS``     RO      0            flips that came after their
                                                    row's output
   0x030    ``BEATS``          RO      0            beats accepted
   0x034    ``CLEAR``          WO      0            write 1 to [0] to clear every
                                                    counter and ``CHASE_MAX``
   =======  =================  ======  ===========  ==============================

Counters wrap at 2^32. ``CHASE_MAX`` holds its largest value until a core
reset or a clear.

2.1 Transfers
-------------

The outcome of each kind of transfer is given below. An ERROR response
takes two cycles with ``ahb_hreadyout`` low in the first, as AHB-Lite
requires.

.. table:: Transfer outcomes

   +------------------------------------------------+----------------------------------------------+
   | Transfer                                       | Outcome                                      |
   +================================================+==============================================+
   | IDLE or BUSY                                   | OKAY, no wait state                          |
   +------------------------------------------------+----------------------------------------------+
   | size other than 32 bits, or unaligned          | ERROR, no effect                             |
   +------------------------------------------------+----------------------------------------------+
   | offset 0x038 or above                          | ERROR, no effect                             |
   +------------------------------------------------+----------------------------------------------+
   | write to a read-only register                  | OKAY, ignored                                |
   +------------------------------------------------+----------------------------------------------+
   | read of ``CLEAR``                              | OKAY, reads 0                                |
   +------------------------------------------------+----------------------------------------------+
   | read of ``ID``, ``CTRL``, ``STATUS``           | OKAY, no wait state                          |
   +------------------------------------------------+----------------------------------------------+
   | write of ``CTRL``                              | OKAY, no wait state                          |
   +------------------------------------------------+----------------------------------------------+
   | read of a core-domain register                 | OKAY, after the handshake                    |
   +------------------------------------------------+----------------------------------------------+
   | write of ``CLEAR``                             | OKAY, after the handshake                    |
   +------------------------------------------------+----------------------------------------------+
   | either of the two above, core in reset         | OKAY, reads 0, no effect, no wait state      |
   +------------------------------------------------+----------------------------------------------+
   | address phase ended by another subordinate, or | ERROR at once, in reset, no effect           |
   | by the second cycle of such an ERROR, fabric   |                                              |
   | in reset                                       |                                              |
   +------------------------------------------------+----------------------------------------------+
   | any other transfer presented while the fabric  | held in its address phase (``ahb_hreadyout`` |
   | is in reset                                    | low), then carried out                       |
   +------------------------------------------------+----------------------------------------------+
   | data phase under way when ``ahb_hresetn``      | ends after the reset, response and read data |
   | falls                                          | undefined; a write of ``CTRL`` or ``CLEAR``  |
   |                                                | may or may not take effect                   |
   +------------------------------------------------+----------------------------------------------+

The fabric is in reset from the fall of ``ahb_hresetn`` until the register
block leaves reset, two or three rising edges of ``ahb_hclk`` after the pin
rises (doc/specification.rst, section 6.2). An address phase that ends at
the edge at which the block leaves reset still finds it in reset.

A counter takes in an event three core cycles after the cycle of the event
(for a beat, after the edge that takes it). A read returns the count as it
stands in one core cycle between the address phase and the response. A
clear leaves the counter at 0, also when it takes in an event in the same
core cycle. Counters count events of all four lanes added together.

3. Partition ports
==================

3.1 Lane
--------

The lane partition ``ebro_lane`` has the ports below. Every signal is on
``clk``. Inputs are registered at the partition's edge, and outputs come
from registers.

.. table:: Lane ports

   =======================  =====  ======  =====================================
   Port                     Dir    Width   Description
   =======================  =====  ======  =====================================
   ``clk``                  in     1       core clock
   ``rst_n``                in     1       synchronous reset from the top
   ``lane_id``              in     2       strap, tied per instance
   ``soft_valid``           in     1       beat at stage I2
   ``soft_beat``            in     4       beat index
   ``soft_chunk``           in     5       chunk number modulo 32
   ``soft_complete``        in     1       chunk has a whole virtual half
   ``soft_sign``            in     256     signs of the beat
   ``dec_valid``            out    1       ``dec_data`` holds an outgoing row
   ``dec_data``             out    128     outgoing row, real columns 0 to 127
   ``flip_out_valid``       out    8       record slot valid, slot 2 dest + i
   ``flip_out_record``      out    128     16 bits a slot
   ``flip_in_valid``        in     8       record slot valid, slot 2 source + i
   ``flip_in_record``       in     128     16 bits a slot
   ``flip_out_credit``      out    12      3 bits for each source: credits
                                           returned
   ``flip_in_credit``       in     12      3 bits for each destination: credits
                                           returned
   ``stall_valid``          out    1       stall offer
   ``stall_chunk``          out    5       row's chunk
   ``stall_row``            out    3       local row
   ``stall_syndrome``       out    17      syndrome at the offer
   ``chase_valid``          in     1       Chase result for this lane
   ``chase_chunk``          in     5       row's chunk
   ``chase_row``            in     3       local row
   ``chase_flip_valid``     in     6       flip present
   ``chase_flip_pos``       in     48      8 bits a flip, row position
   ``cfg_decode_enable``    in     1       ``CTRL`` [0], synchronized
   ``cfg_chase_enable``     in     1       ``CTRL`` [1], synchronized
   ``stat_corrected``       out    4       corrected positions committed
   ``stat_uncorrectable``   out    3       decodes found uncorrectable
   ``stat_held``            out    3       decodes held for slots or credits
   ``stat_race_drop``       out    4       records discarded as races
   ``stat_late_flip``       out    4       flips discarded as late
   ``stat_chase_commit``    out    1       Chase result committed
   ``stat_chase_drop``      out    1       Chase result dropped
   ``stat_chase_cycles``    out    6       stall-to-commit time of that commit
   ``test_mode``            in     1       test mode
   ``scan_en``              in     1       scan shift enable
   ``scan_in``              in     8       scan chain inputs
   ``scan_out``             out    8       scan chain outputs
   =======================  =====  ======  =====================================

A record is ``{chunk[4:0], row[2:0], position[7:0]}``, chunk in bits 15 to
11. The ``stat_`` outputs count the events of one cycle and are registered,
one cycle after the event.

``flip_out_credit`` carries for each source the credits freed for it in
the cycle before and any credit kept over, at most 7
(doc/specification.rst, section 4.10).

3.2 Chase
---------

The Chase partition ``ebro_chase`` has the ports below, all on ``clk``.

.. table:: Chase ports

   =======================  =====  ======  =====================================
   Port                     Dir    Width   Description
   =======================  =====  ======  =====================================
   ``clk``                  in     1       core clock
   ``rst_n``                in     1       synchronous reset from the top
   ``soft_valid``           in     1       beat at stage I2
   ``soft_beat``            in     4       beat index
   ``soft_chunk``           in     5       chunk number modulo 32
   ``soft_mag``             in     768     magnitudes of the beat
   ``stall_valid``          in     1       request
   ``stall_lane``           in     2       row's lane
   ``stall_chunk``          in     5       row's chunk
   ``stall_row``            in     3       local row
   ``stall_syndrome``       in     17      syndrome at the offer
   ``chase_valid``          out    1       result
   ``chase_lane``           out    2       row's lane
   ``chase_chunk``          out    5       row's chunk
   ``chase_row``            out    3       local row
   ``chase_flip_valid``     out    6       flip present
   ``chase_flip_pos``       out    48      8 bits a flip, row position
   ``stat_stall_taken``     out    1       request taken (started or held)
   ``stat_stall_dropped``   out    1       request dropped
   ``stat_no_candidate``    out    1       finished with no valid candidate
   ``test_mode``            in     1       test mode
   ``scan_en``              in     1       scan shift enable
   ``scan_in``              in     8       scan chain inputs
   ``scan_out``             out    8       scan chain outputs
   =======================  =====  ======  =====================================

4. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one row,
word or register.

.. table:: Outcomes of meeting requests

   ==============================================  ==============================
   Case                                            Outcome
   ==============================================  ==============================
   two records for one row in one cycle            both applied in that cycle
   a record and a decode of the same row in        the decode is cancelled
   flight
   a flip and the outgoing read of its row in      the flip is discarded as late
   one cycle
   a flip queued before the outgoing read          merged into the output
   a Chase result and a decoder commit on one row  the Chase result commits, the
   in one cycle                                    decode is cancelled
   a record for a chunk outside the array          syndrome part not applied;
                                                   the flip applies if the row is
                                                   still stored and not output
   two read-modify-writes of one word              never both: the second waits
                                                   for two cycles
   an AHB read of a counter while it counts        value of one core cycle
   an AHB access during either reset               section 2.1
   ==============================================  ==============================
