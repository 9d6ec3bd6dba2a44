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
one. ``scan_en`` and ``scan_in`` are held at 0 in every run, and
``test_mode`` in every run but the second case of one (section 1.4).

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

1.4 Second case
---------------

A run on a case can play a second case after the first, named by
``+next=NAME``, or several in turn, named by a comma-separated list. The testbench pulls ``rst_n`` low at a random phase,
writes ``CTRL`` from the second case four cycles later and plays that case
from its first line, which still holds the reset. Its outputs and registers
are checked as for the first case, and its registers count from its own
reset. With ``+next_test_mode`` the testbench also raises ``test_mode``
while ``rst_n`` is low and keeps ``scan_en`` at 0, so every reset of the
second case acts straight from the pin, as section 6 of the specification
describes. The fabric reset is not applied again in that phase.

1.5 Transfers ended in the fabric reset
---------------------------------------

Another subordinate can end the address phase of a transfer to the block
while the block is in its fabric reset. The block must then answer at once
with the two-cycle ERROR response, and the transfer must have no effect
(specification 6.2, interface 2.1). The testbench plays that subordinate
with a transfer that does not select the block and holds ``ahb_hready``
low for a set number of wait states, and presents the transfer to the
block behind it. Fabric edges are named from F1, the first rising edge of
``ahb_hclk`` that samples ``ahb_hresetn`` low, so F0 is the last edge
before the fall. In every step the pin rises between F8 and F9. The steps
run on own traffic at full rate with ``CTRL`` at 0x3 and are listed below.

.. table:: Transfers ended in the fabric reset

   ================  ==========================  ===========  =================  =============  ============================
   Run               Transfers                   Wait states  Pin falls          Address phase  Response
   ================  ==========================  ===========  =================  =============  ============================
   ``fabric_reset``  read of ``BEATS``, write    4, 5, 6      in the second      F4, F5, F6     ERROR ending two edges
                     of 1 to ``CTRL``                         wait state                        after the address phase
   ``fabric_reset``  the same                    9, 10        in the first wait  F10, F11       the same ERROR, or carried
                                                              state                             out
   ``both_resets``   write of 0 to ``CTRL``,     5, 6         with ``rst_n``,    F6             ERROR from F6 to F8
                     write of 1 to ``CLEAR``,                 both orders
                     read of ``BEATS``, read of
                     ``ID``
   ================  ==========================  ===========  =================  =============  ============================

An ERROR in the reset must show ``ahb_hresp`` high with ``ahb_hreadyout``
low in the cycle after the address phase and both high in the next, so the
data phase ends exactly two edges after the address phase, while the pin
is still low where the address phase ends by F6. After such an ERROR
``CTRL`` must read 0x3 once the block is out of reset. A transfer carried
out instead, which is allowed only on the second and third edge after the
rise (section 6), must act as in section 2.

In the ``both_resets`` steps both reset pins are low at F6. In one order
``rst_n`` falls between F0 and F1 and ``ahb_hresetn`` 1.3 ns later, and
``ahb_hresetn`` rises 0.3 ns ahead of ``rst_n``. In the other order
``rst_n`` falls two fabric cycles after ``ahb_hresetn``. ``rst_n`` is low
for 23 core cycles in both, and every reset edge is kept 0.1 ns clear of
the clock edges. Each of the four transfers is run in both orders. The
other subordinate takes 5 or 6 wait states rather than 4, because with 4
its own address phase would end at F1, when the block already holds
``ahb_hready`` low. 40 core cycles after the core release ``CTRL`` must
read 0x3 and ``BEATS`` must equal the beats at the pins since that
release, which a late ``CLEAR`` would lower.

The ``both_resets`` run failed on the RTL of release 1.2, where each of the
eight transfers ended OKAY at F11 after 4 wait states, with no effect. The
``fabric_reset`` run failed there too, because that RTL gave the ERROR only
after the block had left reset. Both runs pass on the current RTL
(section 4.2).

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
   fabric reset                 ``ahb_hreadyout`` low and ``ahb_hresp`` known at  specification
                                every falling edge of ``ahb_hclk`` with           6.2
                                ``ahb_hresetn`` low, from the second rising edge
                                on, except that ``ahb_hreadyout`` may be high
                                with ``ahb_hresp`` high after a cycle with
                                ``ahb_hresp`` high and ``ahb_hreadyout`` low
                                (the second cycle of an ERROR)
   ERROR in the fabric reset    a transfer whose address phase another            specification
                                subordinate ends in the fabric reset gets         6.2, interface
                                ``ahb_hresp`` high in the next two cycles, with   2.1
                                ``ahb_hreadyout`` low in the first only, and has
                                no effect
   wait states                  none for ``ID``, ``CTRL``, ``STATUS``, IDLE and   interface 2.1,
                                BUSY; 2 to 24 for a counter with the core         specification
                                running; at most 3 once the core is seen in       3.6
                                reset
   ===========================  ================================================  ===============

The counter window reaches 8 edges before the address phase, more than the
three core cycles after which a counter takes in a beat (specification
3.6). The limit of 24 wait states is four times the six of section 3.6 of
the specification.

3. Runs
=======

The runs are listed below in the order of the plusargs entries. Each row
gives the cases, what the run adds to the checks of section 2, the rules of
the specification and interface documents that it covers, and the
design-review findings (doc/design_review.rst) that it covers. Further
cases (section 1.4) follow the first in six of the runs.

.. table:: Runs

   ========================================================================================================  ===================  ===========================================  ===========  ========
   Plusargs                                                                                                  Cases                Adds                                         Rules        Review
   ========================================================================================================  ===================  ===========================================  ===========  ========
   ``+test=workload``                                                                                        workload             sustained traffic at the design error        3.5, 4       R7
                                                                                                                                  rate; prints ``FIGURE
                                                                                                                                  output_bits_per_cycle`` over the first to
                                                                                                                                  last ``dec_valid`` and the power window
   ``+test=gaps +next=same_row_records,chase_ties``                                                          gaps,                missing beats anywhere; then records from    int. 1.1,    none
                                                                                                             same_row_records,    lane 0 and each other lane for one lane 1    int. 4, 5.2
                                                                                                             chase_ties           row in one cycle, for one chunk and for two
                                                                                                                                  chunks whose numbers differ in bit 0; then
                                                                                                                                  stalled rows whose Chase winners need each
                                                                                                                                  step of the least-reliable selection
   ``+test=high_error +next=core_reset +next_test_mode``                                                     high_error,          held commits, credit exhaustion and          4.6, 4.10,   R4, R7,
                                                                                                             core_reset           Chase results near their limit; then the     6            R11, R14
                                                                                                                                  core_reset case in test mode, its
                                                                                                                                  mid-stream reset acting from the pin
   ``+test=core_reset``                                                                                      core_reset,          the case's core reset of 16 cycles in        6, 6.1       R9, R13
                                                                                                             chase_reset          mid-traffic, released at a random phase;
                                                                                                                                  ``STATUS`` polled through it; a counter
                                                                                                                                  read in the first cycle after the release;
                                                                                                                                  then core resets of 16 cycles from 7
                                                                                                                                  cycles before to 2 after a Chase engine
                                                                                                                                  start
   ``+test=fabric_reset +case=gaps``                                                                         gaps                 12 fabric resets of 8 cycles in              6, 6.2,      R9
                                                                                                                                  mid-traffic, the n-th asserted n cycles      int. 2.1
                                                                                                                                  into a counter read; three transfers from
                                                                                                                                  the first cycle after each release; the
                                                                                                                                  core keeps running and counting; then a
                                                                                                                                  read of ``BEATS`` and a write of ``CTRL``
                                                                                                                                  presented as the pin falls, held and
                                                                                                                                  carried out after the reset, and the same
                                                                                                                                  behind 4, 5 and 6 wait states of another
                                                                                                                                  subordinate, answered ERROR in the reset,
                                                                                                                                  and behind 9 and 10, answered ERROR or
                                                                                                                                  carried out (section 1.5)
   ``+test=both_resets +case=core_reset``                                                                    core_reset           both resets asserted together at the         6, 6.2,      R9
                                                                                                                                  case's core reset at their minimum           int. 2.1
                                                                                                                                  lengths, then with the fabric reset 6 ns
                                                                                                                                  ahead of a 40-cycle core reset and 4 ns
                                                                                                                                  behind a 16-cycle one; a transfer in the
                                                                                                                                  first cycle after each release, held
                                                                                                                                  while the fabric is still in reset; then
                                                                                                                                  writes of ``CTRL`` and ``CLEAR`` and reads
                                                                                                                                  of ``BEATS`` and ``ID`` whose address
                                                                                                                                  phase another subordinate ends with both
                                                                                                                                  resets low, in both orders, answered
                                                                                                                                  ERROR in the reset (section 1.5)
   ``+test=regs +case=gaps``                                                                                 gaps                 every register read and written; writes      int. 2,      R9
                                                                                                                                  to read-only registers; ``CTRL`` with        2.1, 4
                                                                                                                                  ones; every wrong size, three unaligned
                                                                                                                                  offsets, six unmapped offsets; IDLE,
                                                                                                                                  BUSY, a transfer to another subordinate
                                                                                                                                  with 3 wait states; back-to-back
                                                                                                                                  transfers across an ERROR; the first
                                                                                                                                  access after the fabric reset is a
                                                                                                                                  write; counters read while they count;
                                                                                                                                  ``CLEAR`` with bit 0 low, idle and while
                                                                                                                                  counting; reads during a core reset
   ``+test=handshake``                                                                                       own traffic          a core reset of 16 cycles asserted in        3.6, 6.2,    R9
                                                                                                                                  each core cycle from 4 before to 30 after    int. 2.1
                                                                                                                                  a counter read or a ``CLEAR`` write, then
                                                                                                                                  resets of 48 cycles, where a transfer
                                                                                                                                  that waits at the reset must end before
                                                                                                                                  the release; a counter read after each
   ``+test=r1_below_array +next=credit_burst,credit_spread,credit_return,pick_share_age,chase_race_reopen``  r1_below_array,      records addressed below the array; then six  4.3, 4.7,    R1, C2,
                                                                                                             credit_burst,        flips from lane 1 to lane 3 in three beats;  4.10, int.   C3
                                                                                                             credit_spread,       eight credits of one source freed in one     3.1, int. 4
                                                                                                             credit_return,       cycle and returned as 7 and 1, into lane 2
                                                                                                             pick_share_age,      and, twice, into lane 0; a
                                                                                                             chase_race_reopen    read-modify-write that must start on entry
                                                                                                                                  10 at age 11 while entry 1 waits at age 12
                                                                                                                                  on the same row; a record dropped as a race
                                                                                                                                  one cycle after a decode read of its row,
                                                                                                                                  which the drop leaves alone
   ``+test=r2_late +next=chase_parity,chase_hit_lane3``                                                      r2_late,             flips and Chase results at the outgoing      2.2, 3.4,    R2
                                                                                                             chase_parity,        read; then a Chase winner from decoder 0     4.8, 4.10,
                                                                                                             chase_hit_lane3      whose pattern leaves two errors, one of      5.2
                                                                                                                                  them at position 255; then a record from
                                                                                                                                  lane 3 on a lane 0 row in its Chase commit
                                                                                                                                  cycle, which drops the result
   ``+test=r3_shared_bit +next=race_lane2,race_traffic,race_lane1,race_traffic_eco``                         r3_shared_bit,       shared bits corrected in adjacent chunks;    4.7          R3, R12,
                                                                                                             race_lane2,          then a race discarded in lane 2, random                   C1
                                                                                                             race_traffic,        traffic at 1.6% errors without a race, a
                                                                                                             race_lane1,          race into lane 0 on the second record from
                                                                                                             race_traffic_eco     lane 1, seven cycles after the lane 0
                                                                                                                                  commit, and random traffic with a race into
                                                                                                                                  lane 2 on the second record that lane 2
                                                                                                                                  sends to lane 0 in a cycle
   ``+test=r4_queue_stress +next=queue_stress_lane3,queue_stress_lane0,queue_stress_pairs``                  r4_queue_stress,     full flip queues and credits; then the same  4.10         R4, C1
                                                                                                             queue_stress_lane3,  load on every stored row of lane 3 and of
                                                                                                             queue_stress_lane0,  lane 0, where rows two apart share an error
                                                                                                             queue_stress_pairs   column, and on lane 0 again with flips of
                                                                                                                                  one bit in share 0 and in each other share
   ========================================================================================================  ===================  ===========================================  ===========  ========

The runs take 12 of the 12 allowed entries. The case ``workload_d4`` is
made for ``DECODERS`` = 4 and cannot run here, because the testbench may
not override the parameter of ``dut``. Review items R5, R8, R10 and R15
are not testbench matters.

4. Results
==========

The twelve runs below are those of the top's whole sign-off run of run
036 (commit 55ca359), built with Verilator 5.046 by the sign-off bench
check (``--binary --timing``), each with ``+period_ns=0.941``. Every run
passes. The table gives the outputs compared over the cases of a run, the
core cycles that each run prints and its time on one thread. The simulator
was not run on this commit.

.. table:: Results of run 036

   ===============================================================  ======  ==========  =======  ========
   Run                                                              Result  Compared    Cycles   Time s
                                                                            outputs
   ===============================================================  ======  ==========  =======  ========
   ``test=workload``                                                pass    480         1141     0.39
   ``test=gaps,next=same_row_records,chase_ties``                   pass    2560        3396     0.82
   ``test=high_error,next=core_reset,next_test_mode``               pass    1479        2529     0.62
   ``test=core_reset``                                              pass    1294        4676     1.27
   ``test=fabric_reset,case=gaps``                                  pass    576         2634     0.69
   ``test=both_resets,case=core_reset``                             pass    519         2865     0.60
   ``test=regs,case=gaps``                                          pass    576         3080     0.60
   ``test=handshake``                                               pass    zero data   5736     1.08
   ``test=r1_below_array,next=credit_burst,...,chase_race_reopen``  pass    6336        5533     1.24
   ``test=r2_late,next=chase_parity,chase_hit_lane3``               pass    1728        2736     0.69
   ``test=r3_shared_bit,next=race_lane2,...,race_traffic_eco``      pass    3840        4450     1.03
   ``test=r4_queue_stress,next=...,queue_stress_pairs``             pass    4480        4331     1.02
   ===============================================================  ======  ==========  =======  ========

The twelve runs take 10.1 s together. The workload prints
``FIGURE output_bits_per_cycle 256``, ``FIGURE cycles 1141`` and its steady
window from 320 ns to 771 ns (``FIGURE workload_start_ns`` and
``FIGURE workload_end_ns``), which can serve as the window of the power
activity. The handshake run applies 67 core resets across counter reads
and ``CLEAR`` writes, and the fabric-reset run 12 fabric resets, 6 of which
cut a counter read before its response.

A Verilator build of the same RTL, with the testbench of commit 999f1d4,
was also run from a start state of all ones and from a random one
(``+verilator+rand+reset+1`` and ``+2``). Every run then stops at time 0
on an RTL assertion of ``ebro_chase`` (``result_latency`` from all ones,
``request_in_buffer`` from a random state), whose disable term is not yet
asserted because the reset has not passed the synchronizer. With the
assertions off (``+verilator+noassert``), the twelve runs pass from all
three start states. The simulator reports no assertion.

On the RTL of commit a609a45 nine runs failed on differences between the
RTL and the model, first seen in ``RACE_DROPS``, while every port, reset
and AHB-Lite check passed. The lane RTL was changed in commit a9862ca.

4.1 Checks seen to fail
-----------------------

Each check was made to fail once on a bad input, with altered case files
and with a development stand-in of the block that was not kept. The checks
of a second case are those of the first, and they failed on the mutants of
section 5 in the second case alone. The last three bad inputs are copies
of the register block, the first two altered by hand and not kept. The
cases and the check that caught each are given below.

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
   a second case of 10 chunks, with no output      second case (``r2_late``)
   ``ahb_hreadyout`` high in the first cycle of    fabric reset and ERROR in
   an ERROR in the fabric reset                    the fabric reset
                                                   (``fabric_reset``)
   a response flop of the register block that      fabric reset, from the second
   keeps its unknown start through the fabric      rising edge (``fabric_reset``)
   reset
   the register block of release 1.2, which        ERROR in the fabric reset
   answers ERROR after the fabric reset and        (``fabric_reset`` and
   OKAY in both resets                             ``both_resets``)
   ==============================================  ==============================

4.2 Runs with the ERROR in the fabric reset
-------------------------------------------

The twelve runs were repeated on the RTL of commit b7a3a18, whose register
block answers in the fabric reset, with the testbench of section 1.5. Each
run was made in the simulator on four threads, once from an unknown start
and once with every register started at 0, and in the sign-off bench check
(``signoff run signoff/ebro_fec.toml --only bench -j 4``), which builds
with Verilator 5.046. The results are given below.

.. table:: Results with the ERROR in the fabric reset

   ===============================================================  ================  ==============  ==============
   Run                                                              Unknown start     Registers at 0  Sign-off build
   ===============================================================  ================  ==============  ==============
   ``test=workload``                                                fail              pass            pass
   ``test=gaps,next=same_row_records,chase_ties``                   fail              pass            pass
   ``test=high_error,next=core_reset,next_test_mode``               fail              pass            pass
   ``test=core_reset``                                              fail              pass            pass
   ``test=fabric_reset,case=gaps``                                  fail              pass            pass
   ``test=both_resets,case=core_reset``                             fail              pass            pass
   ``test=regs,case=gaps``                                          fail              pass            pass
   ``test=handshake``                                               fail              pass            pass
   ``test=r1_below_array,next=credit_burst,...,chase_race_reopen``  fail              pass            pass
   ``test=r2_late,next=chase_parity,chase_hit_lane3``               fail              pass            pass
   ``test=r3_shared_bit,next=race_lane2,...,race_traffic_eco``      fail              pass            pass
   ``test=r4_queue_stress,next=...,queue_stress_pairs``             fail              pass            pass
   ===============================================================  ================  ==============  ==============

From an unknown start every run fails on ``dec_data`` alone, which is
unknown in every compared output (section 7). No port, reset or AHB-Lite
check fails there, so the fabric reset check holds from the second rising
edge of ``ahb_hclk`` on. The sign-off check reports ``PASS bench 16 of 16
items passed`` in 123 s. Each of the eight steps of section 1.5 in the
``both_resets`` run prints one line, for example::

   CTRL write of 0 behind 5 wait states of another subordinate, rst_n falling
   1.3 ns ahead of ahb_hresetn: address phase F6, ERROR ends at F8,
   ahb_hresetn low F1 to F8

With the register block of release 1.2 in place of the current one, from
registers at 0, the same step reports every transfer as below, and the
``both_resets`` and ``fabric_reset`` runs each end with ``BENCH FAIL 8
errors``::

   ERROR 1651.870 ns: CTRL write of 0 behind 5 wait states of another
   subordinate, rst_n falling 1.3 ns ahead of ahb_hresetn: ends OKAY with
   00000003 after 4 wait states, ERROR in the reset expected

The reset check from an unknown start (tools/README.rst, section 7) passes
on the same RTL, with ``ahb_hreadyout`` and ``ahb_hresp`` known in all 22
fabric cycles that it checks.

5. Mutants
==========

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic. Before the second cases were added, 7 of the 30 and 2 of
the 20 survived every run. Each survivor was first applied by hand to a
copy of the RTL of commit 8346bf6, and the twelve runs were repeated on it
with the RTL assertions off, as the check runs them. A copy changes the
named expression in every iteration of its loop, while the check changes
one, so four survivors that the copies showed lived on at commit 999f1d4.
Their iteration was read from the check's mutated netlist. Two cases were
then widened and a third was added, each tried against the check's own
build first. The table below gives every survivor, its answer and the
result of the check at commit a0a7a86, whose RTL is that of 8346bf6.

.. table:: Survivors and their answers

   ==============================================  ======================  ==============================
   Mutant                                          Answer                  Check at commit a0a7a86
   ==============================================  ======================  ==============================
   record 0 chunk bit 0 inverted in the same-row   case                    caught, ``gaps`` run
   compare of the record merge, lane 1             ``same_row_records``
   cube match (S3 = S1^3) stuck at 0 in Chase      case ``chase_parity``   caught, ``r2_late`` run
   decoder 0
   one race history entry of lane 2 never valid    cases ``race_lane2``    caught, ``r3_shared_bit`` run
                                                   and ``race_traffic``
   entry 1 left out of the same-bit merge of       none, see below         survived
   entry 6, lane 3
   stall table valid bits kept over a core reset,  none, see below         no longer drawn
   lane 3
   scoreboard period kept over a core reset        none, see below         survived
   pin input of the partition reset bypass stuck   second case in test     caught, ``high_error`` run
   at 1                                            mode
   bit 2 of the next age of one queue entry        case                    caught, ``r4_queue_stress`` run
   stuck at 0, lane 3 (control)                    ``queue_stress_lane3``
   read-data gate enable of the register block     none, see below         survived
   stuck at 1 (control)
   ==============================================  ======================  ==============================

The figures of the check are given below, from the report before the
second cases and from the runs at commits 999f1d4, aed588d and a0a7a86,
made with
``signoff run signoff/ebro_fec.toml --only mutants -j 4``. The check
passes its bars at every commit shown.

.. table:: Mutants caught

   ================  ==========  ==========  ==========  ==========  ==========
   Draw              Bar         Before      999f1d4     aed588d     a0a7a86
   ================  ==========  ==========  ==========  ==========  ==========
   all modules       26 of 30    23 of 30    26 of 30    27 of 30    28 of 30
   control logic     14 of 20    18 of 20    18 of 20    19 of 20    19 of 20
   ================  ==========  ==========  ==========  ==========  ==========

The record-merge survivor compares record 0 with record 6, a record from
lane 0 with one from lane 3. The first form of ``same_row_records`` paired
lane 0 with lane 2 only, and it now pairs lane 0 with each other lane. The
entry-age survivor sits in an entry of the lane 1 or lane 2 share, so
``queue_stress_lane3`` now takes columns of every residue, whose partner
rows lie in all four lanes.

The race survivor removes one entry of the lane 2 history, entry 1 of the
records sent to lane 0, compared with a record from lane 0 in input slot
0. The case ``race_lane2`` holds a race into lane 2 whose partner record
is entry 0, so it catches the hand copy and not this mutant. The race needs
a lane 2 commit that sends a second record to lane 0 in one cycle, whose
bit the lane 0 row corrects a few cycles earlier. No directed case was
built for it. Random streams of 30 chunks were instead tried against the
check's build with this mutant, and the seed of ``race_traffic`` (2067, at
1.6% errors) is one of two that failed among several hundred.

Three survivors cannot be shown by any input that the specification
allows, and no test is made for them.

* Queue merge. The mutant drops entry 1 from the merge of entry 6 only.
  Entry 1 belongs to the share of lane 0 and entry 6 to that of lane 1.
  A stored bit has exactly one partner row, in one lane, so two flips of
  one bit never come from lanes 0 and 1.
* Stall table. An entry that a core reset leaves valid keeps ageing and is
  freed 40 cycles after its offer. It could only matter if a Chase result
  for its row, or a fifth offer, reached the lane before then. The Chase
  partition is reset with the lanes, and no row is offered before the
  third pass of chunk 7, more than 100 cycles after the release.
* Scoreboard period. The register is loaded at beat 0 of every chunk, and
  the first beat after a core reset is beat 0 of chunk 0. Before that beat
  no Chase result can arrive to be judged, because the Chase partition is
  reset with the top and only starts on a stall offer.
* Read-data gate. With the enable held high, the read-data register is
  cleared in every fabric cycle without a transfer instead of holding its
  value. ``ahb_hrdata`` then differs only outside read responses, where the
  interface document leaves it undefined and AHB-Lite asks nothing of it.

5.1 Partition draws
-------------------

The lane and the Chase partition have draws of their own, with the
mutants placed in ``dut.u_lane0`` and ``dut.u_chase`` of the same
testbench (``signoff run signoff/ebro_lane.toml --only mutants`` and the
same for ``ebro_chase``). Each survivor was located in the check's mutated
netlist, so that its loop iteration, entry or column was known, and a case
that meets its condition was built with the reference model and tried
against the check's own build with that mutant before it was added to a
run. The survivors and their answers are given below.

.. table:: Partition survivors and their answers

   ================================================  ======================  ===================================
   Mutant                                            Answer                  Caught by
   ================================================  ======================  ===================================
   race compare of record 3 (lane 1, second          case ``race_lane1``     ``r3_shared_bit`` run
   record) with history stage 5, slot 2, stuck
   at 0, lane
   row compare of queue entry 1 with entry 10,       case                    ``r4_queue_stress`` run
   row bit 1 of entry 1 stuck at 1, lane             ``queue_stress_lane0``
   Chase row hit of record 7 (lane 3, second         case                    ``r2_late`` run
   record) stuck at 0, lane (control)                ``chase_hit_lane3``
   column 61 always chosen, Chase                    case ``chase_ties``     ``gaps`` run
   column 31 first in group 3 whenever a             case ``chase_ties``     ``gaps`` run
   candidate, Chase
   column 93 first in group 11 whenever a            case ``chase_ties``     ``gaps`` run
   candidate, Chase
   bit 2 of the group column lost for columns 44     case ``chase_ties``     ``gaps`` run
   and 45, Chase
   magnitude bit 0 of column 62 read as 1 for the    case ``chase_ties``     ``gaps`` run
   row levels, Chase
   column 14 counted as kept at its level only       case ``chase_ties``     ``gaps`` run
   when chosen, Chase
   rank 4 taken as rank 5 for the third pick,        case ``chase_ties``     ``gaps`` run
   Chase
   ================================================  ======================  ===================================

The case ``queue_stress_lane0`` comes from a random draw of error columns,
and its seed is one of several tried whose stream puts the two flips in
entries 1 and 10. The figures of the draws before and after these cases
are given below. The lane's draw leaves its bar of 26 with no margin.
With the new cases every run passes on the RTL, and the twelve runs take
7.4 s together in the sign-off bench build (``signoff run
signoff/ebro_fec.toml --only bench``, the sum of the runs' wall times).
The top's draw, repeated with the new cases in
build/signoff/tb-fec-mutants, still catches 28 of 30 and 19 of 20, and
its three survivors are those of section 5.

.. table:: Partition draws, mutants caught

   ==============  ========  ========  ========  ====================================
   Draw            Bar       Before    After     Run folder (after)
   ==============  ========  ========  ========  ====================================
   lane, all       26 of 30  24 of 30  26 of 30  build/signoff/tb-lane-mutants-after
   lane, control   14 of 20  19 of 20  20 of 20  build/signoff/tb-lane-mutants-after
   Chase, all      26 of 30  22 of 30  29 of 30  build/signoff/tb-chase-mutants-after
   Chase, control  14 of 20  16 of 20  16 of 20  build/signoff/tb-chase-mutants-after
   ==============  ========  ========  ========  ====================================

The remaining survivors have no test, for the reasons below.

* Record merge, lane. An early-discarded record from lane 3 still marks
  its row as updated. Its row committed the same bit 2 to 7 cycles before,
  and its next read comes 13 beats after its last, so no decode of the row
  is in flight and its stall entry is already flagged or freed. Only a row
  committed by a Chase result can have a decode in flight then, and that
  decode finds a syndrome only after a Chase miscorrection and a third
  row's record within those cycles. No short case reaches it.
* Decoder failure term, lane. The mutant changes ``pos_low`` of a failing
  decode alone. The count stays 0, and every use of a position is gated by
  the count or by the commit, so no output changes. The proof did not end
  within its time.
* Register file write clock, lane. The write of SRAM 1 moves half a cycle
  earlier, which shows only when a read of the same word falls on the edge
  of the write. The buffer never does this, because a read-modify-write
  leaves out the next outgoing row and the words started in the two cycles
  before, and an arriving row is written into its own slot.
* Queue merge, lane. Entries 4 and 13 hold flips from lanes 1 and 3, and
  every flip of one stored bit comes from the lane of its partner row, so
  the two entries never hold one row and column.
* Bank read of word 2 in bank 5, Chase. Bank 5 then reads the word-2
  address in every cycle in which it is not written. Where bank 5 holds
  word 0 or 1 of a fetched row, that address equals the word's own, and
  beats write only the arriving chunk's slot, so the data loaded at phase 4
  does not change.

The four control survivors of the Chase draw (the zero flags of Chase
decoders 0 and 2, a bank select of bank 3 and the reset value of the slot
counter) were not aimed at, because that draw passes its bar. The slot
counter's reset value only moves every chunk to another slot, the same
for writes and fetches.

6. Open points of the specification
===================================

The points below are open in the specification or the interface
document. The testbench takes the reading given with each.

* The order of a write and a following read of ``CTRL`` in back-to-back
  transfers is not stated. The testbench expects the written value, as
  AHB-Lite orders transfers.
* Decodes are held back for record slots from an input bit error rate of
  about 0.2% and for credits from about 0.3%, far below the 1.56% at
  which the read-modify-write bandwidth would bind (specification 4.10).
* The case ``workload_d4`` cannot be checked at the top, because the
  testbench may not override ``DECODERS``.
* An address phase that ends at the edge at which the block leaves the
  fabric reset still finds the block in reset (specification 6.2). That
  edge is the second or the third after ``ahb_hresetn`` rises, so the
  testbench accepts the ERROR in the reset or the transfer carried out on
  either of them. The RTL answered ERROR on the second edge and carried
  the transfer out on the third in every run.

7. Known weaknesses
===================

The weaknesses below are known.

* Outputs are not judged in the 16 cycles after each fall of ``rst_n``,
  although ``dec_valid`` is low from the second edge (specification 6.1).
* Counter values are checked against the pins only for ``BEATS``. The
  others rest on the model, apart from the rules of section 2.
* The counter window of 8 edges lets a counter that lags by up to 8 cycles
  pass. For the same reason a late ``CLEAR`` in the ``both_resets``
  steps that removes 8 beats or fewer from ``BEATS`` is not caught.
* A core-domain read may take 2 to 24 wait states with the core running
  and up to 3 with the core in reset, against four to six and none in
  specification 3.6 and 6.2.
* ``STATUS`` [0] need only read 0 once during or shortly after a core
  reset of 16 cycles, not within the delay of specification 6.2.
* Fabric resets are applied only in cases whose ``CTRL`` is 0x3, so a
  fabric reset never changes ``CTRL`` while traffic runs.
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
* ``scan_en`` is 0 in every run, so scan shifting is tested elsewhere.
  ``test_mode`` is high only in the second case of the ``high_error`` run,
  and the fabric reset is never applied in test mode.
* The lane 2 race survivor has no case built against it: the seed of
  ``race_traffic`` was drawn for it but gives no race at eight credits,
  and ``race_traffic_eco``, which gives the race, was drawn with the
  model alone (doc/model.rst, E1). Three survivors of section 5 cannot be
  shown at the ports and have no test, and the stall table survivor of
  that section is no longer drawn but has no test either. The queue cases
  ``queue_stress_lane0`` and ``queue_stress_pairs`` come from random draws
  of error columns (doc/model.rst, E2).
* Four survivors of the lane's draw and one of the Chase's draw have no
  test (section 5.1), and the lane's draw meets its bar exactly.
* The sign-off command has made the runs only in its mutant check.
* From an unknown start every run fails in the simulator, because
  ``dec_data`` is unknown in every output cycle. This is a listed miss.
  The flip queue entries of a lane have no reset, and the lane buffer's
  merge mask shifts a zero by the column of every entry, also of an entry
  that was never loaded. A shift by an unknown amount is unknown in a
  four-state simulation, so the mask, the read-modify-write data and then
  the hard-bit buffer become unknown. The hardware and the two-state
  sign-off build are not affected, and every run passes with every
  register started at 0 (section 4.2).
