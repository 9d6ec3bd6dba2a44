.. ==========================================================================
.. verification.rst : top-level testbench, its runs and their results
.. ==========================================================================

=====================
Ebro-FEC verification
=====================

1. Testbench
============

The testbench ``ebro_fec_tb`` (tb/ebro_fec_tb.sv) holds one instance of
``ebro_fec``, named ``dut``, with its default parameters. It sees the block
at its ports only: it drives the soft input, the resets, both clocks and an
AHB-Lite manager, and it checks ``dec_valid``, ``dec_data`` and every
register. It was written from the specification and the interface document
alone. The expected outputs of a stream come from the reference model's
case files, and the timing rules that can be seen at the ports are checked
by the testbench itself, so that a fault of the model and a fault of the
RTL are told apart.

Each run is selected by ``+test=NAME`` and reads the case ``NAME`` unless
``+case=NAME`` names another. The core clock period is taken from
``+period_ns`` (0.941 ns), and the fabric clock runs at 2.5 ns, with its
first edge 0.37 ns after the core clock starts. The ratio of the two
periods is 2.657, so the phase between the clocks keeps moving during a
run. Inputs change 10% of a period after a rising edge of their clock, and
outputs are sampled at the falling edge. Every reset after time 0 is
asserted at a random point of its cycle, and every reset is released at
one. ``test_mode``, ``scan_en`` and
``scan_in`` are held at 0 in every run.

1.1 Case files
--------------

The reference model writes four files for each case in tests/cases, which
the testbench reads with ``$readmemh``. Their layout is given below.

.. table:: Case files

   =================  =========================================================
   File               Content
   =================  =========================================================
   ``NAME.in.hex``    line 0 the cycle count N, lines 1 to N the inputs before
                      rising edge k of ``clk``, 257 hex digits of
                      {2'b00, ``rst_n``, ``soft_valid``, ``soft_data``}
   ``NAME.out.hex``   line 0 N, lines 1 to N the outputs after edge k, 65 hex
                      digits of {3'b000, ``dec_valid``, ``dec_data``}, with
                      ``dec_data`` zero and not compared where ``dec_valid`` is 0
   ``NAME.regs.hex``  the 14 registers from 0x000 to 0x034, counted from the
                      last core reset of the stream
   ``NAME.cfg.hex``   the ``CTRL`` value written before line 1
   =================  =========================================================

A stream begins with ``rst_n`` low. The testbench checks that no beat lies
inside the reset rule of section 6.1 of the specification (``soft_valid``
low while ``rst_n`` is low and at the two edges after it rises), and fails
the run if one does.

1.2 Start of every run
----------------------

Both resets are low from time 0, so any start state is cleared before
anything is judged. The fabric reset is released after 8 rising edges of
``ahb_hclk`` and a transfer is presented in the next cycle, which must be
held 1 to 3 cycles by ``ahb_hreadyout``. ``STATUS`` then gives
``DECODERS`` (3 or 4), from which the testbench takes
``SLOTS = 2 DECODERS + 8``, and must show the core in reset. ``CTRL`` is
written from the case and read back, and line 1 of the stream is applied
at the next core edge.

1.3 Own traffic
---------------

Where a run needs resets at times that no case fixes, the testbench drives
all-zero beats, which form a codeword. ``soft_valid`` then follows the
reset rule around every reset, and every output of such traffic must be
zero.

2. Checks
=========

The checks below are made in every run where they apply. Each number in
the table is the one the testbench uses.

.. table:: Checks

   ===========================  ================================================  ===============
   Check                        Rule                                              Source
   ===========================  ================================================  ===============
   output latency               ``dec_valid`` after edge e equals "a beat at      specification
                                edge e - 6 whose index since reset is 16 SLOTS    3.5, interface
                                or more", in every cycle                          1.1
   case outputs                 ``dec_valid`` as the case file in every cycle,    model
                                ``dec_data`` wherever it is 1; the case file
                                must also agree with the latency rule
   reset window                 outputs are not judged in the 16 cycles from      specification 6
                                each fall of ``rst_n``, the minimum reset
                                length, nor before the first reset
   registers after a stream     the 14 registers read in order 48 cycles after    model
                                the last line equal the case file
   register rules               ``ID`` 0x45425246, ``CTRL`` as written,           interface 2
                                ``STATUS`` [0] set and [19:16] DECODERS,
                                ``BEATS`` equal to the beats at the pins since
                                the last reset, ``CLEAR`` reads 0
   Chase round trip             ``CHASE_MAX`` at most 40, at least 16 when not    specification
                                0, and 0 exactly when ``CHASE_COMMITS`` is 0;     4.8, 5.2
                                ``CHASE_COMMITS`` + ``CHASE_DROPS`` at most
                                ``STALLS``
   settings                     no commit with ``CTRL`` [0] clear, no Chase       specification
                                activity with ``CTRL`` [1] clear                  4.6, 4.8
   counter read                 the value equals the pin count of beats since     interface 2.1
                                reset at some edge from 8 edges before the
                                address phase to the response
   counters while counting      no counter and no ``CHASE_MAX`` falls between     interface 2
                                two reads
   AHB response                 an ERROR takes two cycles, ``ahb_hreadyout`` low  interface 2.1
                                in the first; no response later than 64 cycles
   fabric reset                 ``ahb_hreadyout`` low from the third rising edge  specification
                                with ``ahb_hresetn`` low                          6.2
   wait states                  none for ``ID``, ``CTRL``, ``STATUS``, IDLE and   interface 2.1,
                                BUSY; 2 to 24 for a counter with the core         specification
                                running; at most 3 once the core is seen in       3.6
                                reset
   ===========================  ================================================  ===============

The counter window reaches 8 edges before the address phase because the
counters count at an internal stage behind the pins that the specification
does not fix. The limit of 24 wait states is three times the "about eight"
of section 3.6 of the specification.

3. Runs
=======

The runs are listed below in the order of the plusargs entries. Each row
gives the case, what the run adds to the checks of section 2, the rules of
the specification and interface documents that it covers, and the
design-review findings (doc/design_review.rst) that it covers.

.. table:: Runs

   ==================================  ===============  =========================================  ===========  ========
   Plusargs                            Case             Adds                                       Rules        Review
   ==================================  ===============  =========================================  ===========  ========
   ``+test=workload``                  workload         sustained traffic at the design error      3.5, 4       R7
                                                        rate; prints ``FIGURE
                                                        output_bits_per_cycle`` over the first to
                                                        last ``dec_valid`` and the power window
   ``+test=gaps``                      gaps             missing beats anywhere                     int. 1.1     none
   ``+test=high_error``                high_error       held commits, credit exhaustion and        4.6, 4.10    R4, R7,
                                                        Chase results near their limit                          R11, R14
   ``+test=core_reset``                core_reset       the case's core reset of 16 cycles in      6, 6.1       R9, R13
                                                        mid-traffic, released at a random phase;
                                                        ``STATUS`` polled through it; a counter
                                                        read in the first cycle after the release
   ``+test=fabric_reset +case=gaps``   gaps             12 fabric resets of 8 cycles in            6, 6.2       R9
                                                        mid-traffic, the n-th asserted n cycles
                                                        into a counter read; three transfers from
                                                        the first cycle after each release; the
                                                        core keeps running and counting
   ``+test=both_resets +case=core_``   core_reset       both resets asserted together at the       6, 6.2       R9
   ``reset``                                            case's core reset at their minimum
                                                        lengths, then with the fabric reset 6 ns
                                                        ahead of a 40-cycle core reset and 4 ns
                                                        behind a 16-cycle one; a transfer in the
                                                        first cycle after each release, held
                                                        while the fabric is still in reset
   ``+test=regs +case=gaps``           gaps             every register read and written; writes    int. 2,      R9
                                                        to read-only registers; ``CTRL`` with      2.1, 4
                                                        ones; every wrong size, three unaligned
                                                        offsets, six unmapped offsets; IDLE,
                                                        BUSY, a transfer to another subordinate
                                                        with 3 wait states; back-to-back
                                                        transfers across an ERROR; the first
                                                        access after the fabric reset is a
                                                        write; counters read while they count;
                                                        ``CLEAR`` with bit 0 low, idle and while
                                                        counting; reads during a core reset
   ``+test=handshake``                 own traffic      a core reset of 16 cycles asserted in      3.6, 6.2,    R9
                                                        each core cycle from 4 before to 30 after  int. 2.1
                                                        a counter read or a ``CLEAR`` write, then
                                                        resets of 48 cycles, where a transfer
                                                        that waits at the reset must end before
                                                        the release; a counter read after each
   ``+test=r1_below_array``            r1_below_array   records addressed below the array          4.3, int. 4  R1
   ``+test=r2_late``                   r2_late          flips and Chase results at the outgoing    3.4, 4.10    R2
                                                        read
   ``+test=r3_shared_bit``             r3_shared_bit    shared bits corrected in adjacent chunks   4.7          R3, R12
   ``+test=r4_queue_stress``           r4_queue_stress  full flip queues and credits               4.10         R4
   ==================================  ===============  =========================================  ===========  ========

The runs take 12 of the 12 allowed entries. The case ``workload_d4`` is
made for ``DECODERS`` = 4 and cannot run here, because the testbench may
not override the parameter of ``dut``. Review items R5, R8, R10 and R15
are not testbench matters.

4. Results
==========

The twelve runs were made on the RTL of commit a9862ca, built with Verilator
5.046 (``--binary --timing``) and with the simulator, each with
``+period_ns=0.941``. Every run passes in both. The results of the
Verilator build are given below, with the core cycles that each run prints
and its time on one thread.

.. table:: Results at commit a9862ca

   ==================================  ======  ==========  =======  ========
   Run                                 Result  Compared    Cycles   Time s
                                               outputs
   ==================================  ======  ==========  =======  ========
   ``test=workload``                   pass    448         1141     0.34
   ``test=gaps``                       pass    544         1576     0.68
   ``test=high_error``                 pass    448         1141     0.57
   ``test=core_reset``                 pass    455         1430     0.75
   ``test=fabric_reset,case=gaps``     pass    544         1576     0.60
   ``test=both_resets,case=core_``     pass    455         1740     0.87
   ``reset``
   ``test=regs,case=gaps``             pass    544         3080     1.43
   ``test=handshake``                  pass    zero data   5736     1.53
   ``test=r1_below_array``             pass    384         1085     0.55
   ``test=r2_late``                    pass    288         995      0.34
   ``test=r3_shared_bit``              pass    224         915      0.28
   ``test=r4_queue_stress``            pass    416         1114     0.44
   ==================================  ======  ==========  =======  ========

The twelve runs take 8.4 s together. The workload prints
``FIGURE output_bits_per_cycle 256``, ``FIGURE cycles 1141`` and its steady
window from 352 ns to 773 ns (``FIGURE workload_start_ns`` and
``FIGURE workload_end_ns``), which can serve as the window of the power
activity. The handshake run applies 67 core resets across counter reads
and ``CLEAR`` writes, and the fabric-reset run 12 fabric resets, 5 of which
cut a counter read before its response.

The same Verilator build was also run from a start state of all ones and
from a random one (``+verilator+rand+reset+1`` and ``+2``). Every run then
stops at the first clock edge on the RTL assertion ``result_latency`` of
``ebro_chase``, whose disable term is not yet asserted at that edge because
the reset has not passed the synchronizer. Built without assertions, the
twelve runs give the same results from all three start states. The
simulator reports the assertion ``a_network_flip`` of ``ebro_lane_buffer``
at the first three edges of every run for the same reason, and the run
still ends in ``BENCH PASS``.

On the RTL of commit a609a45 nine runs failed on differences between the
RTL and the model, first seen in ``RACE_DROPS``, while every port, reset
and AHB-Lite check passed. The lane RTL was changed in commit a9862ca.

4.1 Checks seen to fail
-----------------------

Each check was made to fail once on a bad input, with altered case files
and with a development stand-in of the block that was not kept. The cases
and the check that caught each are given below.

.. table:: Bad inputs and the checks that caught them

   ==============================================  ==============================
   Bad input                                       Caught by
   ==============================================  ==============================
   one expected ``dec_data`` bit inverted          case outputs (``MISMATCH``)
   one expected ``dec_valid`` cleared              case file against the latency
                                                   rule
   ``BEATS`` in the case one too high              registers after a stream
   ``dec_valid`` one cycle late                    output latency, in all runs
   ``ahb_hreadyout`` high in the fabric reset      fabric reset, in all runs
   ERROR in one cycle                              AHB response (``regs``)
   ``BEATS`` kept over a core reset                counter read, register rules
   ``CLEAR`` acting with bit 0 low                 registers after the writes
                                                   (``regs``)
   ``STATUS`` [0] stuck at 1                       start of every run
   a read waiting at a core reset answered only    ``handshake``, 48-cycle resets
   after the release
   a write to ``CTRL`` read back stale in the      back-to-back check (``regs``)
   next transfer
   ==============================================  ==============================

5. Open points of the specification
===================================

The points below are open in the specification or the interface
document. The testbench takes the reading given with each.

* The cycle at which a falling ``rst_n`` reaches ``dec_valid`` and
  ``dec_data`` is not given. The testbench judges no output in the 16
  cycles from each fall.
* ``CTRL`` [31:2] and the ``STATUS`` bits other than [0] and [19:16] have
  no stated value. Only the case file fixes them.
* The delay of ``STATUS`` [0] after either edge of the core reset is not
  given. The testbench asks only that it reads 0 at least once during or
  shortly after a core reset of 16 cycles.
* The internal stage at which the counters count is not given, so the
  cycle whose value a counter read returns is known only to within that
  stage. The testbench allows 8 edges.
* The number of wait states of a core-domain read is given as about eight,
  and for a read while the core is in reset as "without the handshake".
  The testbench uses 2 to 24 and at most 3.
* The order of a write and a following read of ``CTRL`` in back-to-back
  transfers is not stated. The testbench expects the written value, as
  AHB-Lite orders transfers.
* A read whose core side captured its value just before a core reset may
  return that value or 0. Both are accepted.
* Commits are held back for lack of credits from an input bit error rate
  of about 0.05%, far below the 1.56% at which the read-modify-write
  bandwidth would bind (specification 4.10).
* A fabric reset in mid-traffic returns ``CTRL`` to 0x3 while the core
  runs, against the rule that settings are static while traffic runs. The
  testbench applies fabric resets only to cases whose ``CTRL`` is 0x3.
* The case ``workload_d4`` cannot be checked at the top, because the
  testbench may not override ``DECODERS``.

6. Known weaknesses
===================

The weaknesses below are known.

* Outputs are not judged in the 16 cycles after each fall of ``rst_n``.
* Counter values are checked against the pins only for ``BEATS``. The
  others rest on the model, apart from the rules of section 2.
* The counter window of 8 edges lets a counter that lags by up to 8 cycles
  pass.
* ``dec_data`` is not compared while ``dec_valid`` is low, and
  ``ahb_hrdata`` only in read responses, because neither is defined then.
  Faults that show only there are not caught.
* ``CLEAR`` while counting is checked only against an upper bound, and a
  clear in the same cycle as an event is not aimed at.
* A transfer presented while another subordinate holds ``ahb_hready`` low
  is checked for its wait states and its effect, not for being taken twice.
* The core reset is stepped through a transfer in whole core cycles with a
  random point within the cycle, so one run covers each cycle once and
  other phases only with other seeds.
* Scan is tied off in every run and is tested elsewhere.
* The runs were not yet made by the sign-off command itself.
