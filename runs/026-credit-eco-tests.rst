.. ==========================================================================
.. 026-credit-eco-tests.rst : tests of the credit ECO's lane and spread
.. ==========================================================================

=======================================
Run 026: tests of the credit ECO's lane
=======================================

1. Change
=========

This run judges the ECO lane's mutants on the RTL of eco/rtl.patch with the
two-level queue pick, and adds tests for review findings C2 and C3
(doc/design_review.rst, section 3). eco/rtl.patch, release 1.0's RTL,
testbench and tests/cases are unchanged. The changes are:

* the case ``credit_return`` in eco/model.patch, its files in eco/cases
  and two self-checks of the patched model,
* ``credit_return`` in the ``r1_below_array`` run of both ECO bench lists,
  after ``credit_burst`` and ``credit_spread``,
* ``make eco-holdover``, which plays ``credit_return`` on the ECO's RTL and
  on a copy whose held-over credits are lost.

The testbench gains no check of the credit counters, because a sign-off
bench must not reach inside the design. ``credit_return`` makes a lost
credit visible at the ports instead.

2. Case credit_return
=====================

The case moves the rows of ``credit_spread`` up by two, so that lane 0
receives eight flips from lane 2 for one word and frees eight credits of
lane 2 in one cycle. Lane 0 returns them as 7 in cycle 256 and 1 in cycle
257. The same rows four chunks later commit eight flips to lane 0 in
cycles 321 to 324, before any of them is freed, so lane 2 needs all eight
credits back (doc/model.rst, section 9.2). ``CORRECTED`` is 54, ``HELD``
0, and the output has no error.

.. table:: Self-checks of the patched model

   =============================================================  ===================
   Command (``python3 build/eco/src/model/test_model.py ...``)    Result
   =============================================================  ===================
   ``--cases eco/cases``                                          86 passed, 1 failed
   ``--credits 4 --cases build/eco/release-cases``                87 passed, 0 failed
   ``--quick --no-credit-spread``                                 41 passed, 5 failed
   ``--quick --no-credit-spread --credits 16``                    41 passed, 5 failed
   ``--quick --no-race-filter``                                   41 passed, 5 failed
   =============================================================  ===================

The one failure at eight credits is ``race_traffic``, as in run 025. With
``CREDIT_HOLDOVER`` off the model holds the decode of local row 4 of chunk
12 for credits in cycle 324, and ``HELD`` is 1. ``make eco-cases-check``
passes, and no other case file changes.

3. Lost held-over credit
========================

``make eco-holdover`` copies the ECO's RTL to build/eco/holdover/rtl and
replaces ``pending <= pending_next`` in ebro_lane_buffer.sv by ``pending <=
'0``, so that no lane keeps a credit held back. A second copy loses it in
u_lane0 alone (``pending <= (lane_id == 2'd0) ? '0 : pending_next``). Both
copies were run with ``signoff run ... --only design,bench``.

.. table:: Bench runs on copies of the RTL

   =====================  ================================================  =======================================
   RTL                    Run                                               Result
   =====================  ================================================  =======================================
   ECO                    ``+test=credit_return``                           pass
   every lane loses it    ``+test=credit_return``                           fail: ``HELD reads 00000001 (1),``
                                                                            ``case gives 00000000 (0)``
   every lane loses it    ``r1_below_array`` run before this change         pass
   every lane loses it    ``r4_queue_stress`` run                           pass
   u_lane0 loses it       ``r1_below_array`` run before this change         pass
   u_lane0 loses it       ``r1_below_array`` run with ``credit_return``     fail: ``HELD reads 00000001 (1),``
                                                                            ``case gives 00000000 (0)`` after the
                                                                            second stream
   =====================  ================================================  =======================================

The runs with ``credit_spread`` and with the queue stress cases pass with
the credit lost, as finding C3 says, and the runs with ``credit_return``
fail. A fault of the spread in u_lane0
alone is caught, as finding C2 asks.

4. Sign-off checks
==================

.. table:: Function checks of the ECO lane

   ================================================  ==================================================
   Run                                               Result
   ================================================  ==================================================
   signoff/ebro_lane_eco.toml before this change,    lock, design PASS; bench PASS, 15 of 15 items
   ``--only lock,design,bench,mutants``              (12 runs); mutants OPEN: 25 of 30 caught, 83.3%
                                                     against 85%, 1 proved equivalent; control 19 of
                                                     20 (95%)
   signoff/ebro_lane_eco.toml,                       lock, design PASS; bench PASS, 15 of 15 items;
   ``--only lock,design,bench,coverage,mutants``     coverage PASS, lines 99.81% (1,051 of 1,053),
                                                     branches 99.62% (260 of 261); mutants OPEN: 25
                                                     of 30 caught, 83.3%; control 19 of 20 (95%)
   signoff/ebro_fec_eco.toml,                        lock, design PASS; bench PASS, 16 of 16 items
   ``--only lock,design,bench``                      (12 runs)
   signoff/ebro_fec.toml (release 1.0),              lock, design PASS; bench PASS, 16 of 16 items
   ``--only lock,design,bench``                      (12 runs on tests/cases)
   ================================================  ==================================================

The twelve bench runs took 8.4 s of simulation together in the lane's run,
against 40 s, and the ``r1_below_array`` run with its four cases 0.92 s.
The line and branch not reached are the share overflow of
ebro_lane_buffer.sv, line 183, which a correct credit count never raises.

The draw is the same as before the change, because the RTL is the same,
and so are the verdicts. It holds no mutant of the spread logic. Four of
the five survivors of the draw and the one of the control draw change no
output of the top, so no case played through the top can catch them.
Survivor 4 changes one only in a sequence that no reasonable case gives.
They are listed below.

.. table:: Surviving mutants of the ECO lane

   ========  ====================================================  ==================================================
   Mutant    Point                                                 Reason it stays
   ========  ====================================================  ==================================================
   4         ``ebro_record_merge.sv`` 171, ``!early_discard[k]``   A record that the history discards aims at a row
             stuck at 1 in ``row_hit``                             that committed the bit within seven cycles. That
                                                                   row's next read comes 16 beats after the last, so
                                                                   no decode of it is in flight, and its commit has
                                                                   already flagged its stall entry. A difference
                                                                   needs a Chase commit, a race on one of its bits
                                                                   and a miscorrection that sends the row another
                                                                   record before its next read.
   7         ``ebro_bch_decode.sv`` 253, ``parity_q ||             Only ``pos_low`` of a failed decode changes.
             no_root_q`` stuck at 0 in ``next_low`` of order       Every use of a decoder's positions is gated by
             place 2                                               its count, which is 0 on a failure.
   12        ``ebro_hard_ram.sv`` 15, write clock of SRAM 1        The write moves half a cycle earlier, which shows
             inverted                                              only when a word is read at the edge of its own
                                                                   write. The pick blocks words started in the two
                                                                   cycles before and the next outgoing row, and no
                                                                   flip reaches a row before its chunk is written.
   20        ``ebro_lane_buffer.sv`` 187, ``insert`` of request    The request is local flip 2 of share 1, which is
             4 of share 1 into entry 8 stuck at 0                  valid only in lane 1. u_lane0 has lane_id 0.
   28        ``ebro_lane_commit.sv`` 125, the dirty bit of row     The bit only cancels a decode in flight. Row 25
             25 not carried to row 17 at a period start            is read at beat 8, so its decode has committed
                                                                   before the period start, and its next read at
                                                                   beat 5 clears the bit.
   108       ``ebro_lane_commit.sv`` 390, ``match_now[o] ==        Only the chunk of a cycle without an offer
             8'h00`` stuck at 1 in ``offer_chunk_now``             changes, or that of an offer whose decoders share
                                                                   its window position. The stall arbiter and the
                                                                   Chase take the chunk only with a valid offer.
   ========  ====================================================  ==================================================

The rows and inputs behind survivors 20 and 28 were read from the mutated
netlist (build/signoff/eco-final/mutants/mutated.v). Each survivor was also
played against ``credit_return`` with the mutant bench, and each passed.

5. Not done
===========

* The mutants bar is still missed, at 25 of 30 against 26, and no
  reasonable test through the top can close it.
* ``credit_return`` covers the spread of source 2 in lane 0. The spreads of
  sources 0, 1 and 3 in lane 0 are not reached by any case.
