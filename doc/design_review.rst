.. ==========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ==========================================================================

=======================
Ebro-FEC design review
=======================

1. Findings
===========

The plan was reviewed twice against the requirements by working concrete
cases through it, and once more for how the design is judged and handed
off (R16, R17). Each finding below gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. A cover
names the run or check, the latest run on record in which it ran, and
whether it passes. The bench of run 037 is the sign-off command's testbench
check, all twelve testbench runs, in the whole runs of the lane, the Chase
and the top (runs/037), which it passed at every level.

.. table:: Review findings

   =====  ============================================  ========  ==================================================  ============================================
   No.    Failing case                                  Severity  Fix                                                 Cover
   =====  ============================================  ========  ==================================================  ============================================
   R1     A virtual correction at the oldest window     high      Records carry the chunk number modulo 32, and an    run r1_below_array in the bench of run 037
          row with d = 1 sends a record to chunk t-9,             update outside chunks t-W to t+7 is not applied     (passes); lane assertion that no update
          whose slot holds chunk t+7, which then                  (4.3). The flip still applies while the row is      lands on a row of another chunk
          miscorrects                                             stored and not output.
   R2     A late Chase result or a queued flip misses   high      The outgoing read merges the queued flips of its    run r2_late in the bench of run 037
          the outgoing read and lands on the next                 row, a flip arriving at or after that read is       (passes); buffer assertion that no
          chunk in the slot                                       discarded by chunk number, and the scoreboard       read-modify-write writes a row of another
                                                                  keeps only results of rows at w >= 1 (4.10, 3.4).   chunk
   R3     Rows of adjacent chunks correct their shared  high      An incoming record is discarded when its            run r3_shared_bit in the bench of run 037
          bit a few cycles apart, and the bit flips               destination row sent the partner record of the      (passes), whose races land at both ends of
          twice                                                   same bit within 2R - 1 = 7 cycles (4.7).            the history
   R4     Flip queues overflow from remote lanes and    high      Eight queue entries for each source, held by        runs r4_queue_stress and high_error in the
          Chase results                                           credits taken at commit and returned when the       bench of run 037 (pass); buffer assertions
                                                                  entry leaves, at most seven a cycle (4.10). Chase   on share overflow and credit sums
                                                                  results commit in the row's lane with its credits
                                                                  (4.8).
   R5     Eight records a cycle on every array row      high      Each row takes one merged update a cycle, and the   runs/002 and runs/004; run 037: the lane is
          need far more cells than the lane estimate              array shifts once a period so that arrival wires    59,521 cells at three decoders
                                                                  to fixed rows (4.2, 4.3). The planned size is
                                                                  corrected with the counted cells.
   R6     At three decoders the old slot rule misses    medium    Decode slot s = DECODERS k + d takes window         model check that every row is decoded W
          local rows 3 and 7                                      position floor(s / 8) and row s mod 8 (4.4).        times at both values (model/test_model.py,
                                                                                                                      in no run record; passes); every main case
                                                                                                                      runs at DECODERS = 3 in the bench of run 037
                                                                                                                      (pass)
   R7     The hard-bit SRAMs give only 16 read-modify-  medium    Merging per word, oldest chunk first, the outgoing  run high_error reads HELD over AHB-Lite in
          writes a lane per chunk period                          merge and credits. Record slots and credits hold    the bench of run 037 (passes); model study
                                                                  decodes back from about 0.2% input error rate,      in doc/model.rst
                                                                  counted in HELD (4.10).
   R8     A stalled row with errors only at virtual     high      None to the search: a row's virtual magnitudes lie  model study with an idealized Chase that may
          positions gets no valid Chase candidate                 in 128 stored rows and cannot be fetched at the     pick virtual positions, which was never
                                                                  rate. Every bit is reached through the row that     better (doc/model.rst); no run covers it
                                                                  stores it (5.3).
   R9     Reset release loses the first beat and the    medium    Input stages without reset as deep as the           runs core_reset, fabric_reset, both_resets
          first AHB access, and a core reset alone                synchronizer, ahb_hreadyout low while the register  and handshake in the bench of run 037 (pass)
          leaves seven chunks without history                     block is in reset, and rows of chunks 0 to 6 after
                                                                  a core reset are never decoded (6).
   R10    The Chase is over its cell estimate           low       Counted at the first synthesis and carried into     runs/002 and runs/011; run 037: 22,492 cells
                                                                  the floorplan.
   R11    A Chase result races a partner row's commit   high      Results return to the row's lane and commit there   run high_error; case chase_hit_lane3 of run
          on their shared bit, so the bit flips twice             like a decode, dropped if the row was updated       r2_late, a record into a Chase commit cycle;
          and the partner's syndrome disagrees                    since the stall, with the record history applied    both in the bench of run 037 (pass)
                                                                  to all their records (4.6 to 4.8).
   R12    A lane-wide shared-bit rule discards valid    high      The rule is kept per destination row: a record is   run r3_shared_bit, same-lane pair, in the
          records between two rows of one lane                    discarded only if that row itself corrected the     bench of run 037 (passes)
                                                                  bit within the window (4.7).
   R13    After a core reset in mid-traffic the block   medium    The block has no chunk marker, so the demapper      run core_reset with the release at a random
          can stay misaligned to the line chunks                  holds soft_valid low for two edges after the        phase, in the bench of run 037 (passes)
                                                                  release and restarts at a chunk boundary (6.1).
   R14    With flip credits exhausted a Chase result    medium    A result commits in the cycle after it reaches the  lane and top assertions on the reported age
          can wait past 40 cycles and still commit                lane or is dropped, and a stall-table entry         in the bench of run 037 (pass); CHASE_MAX is
                                                                  expires at 40 cycles (4.8).                         at most 25 in every case
   R15    The top's IR-drop run has no power for the    medium    The top's run takes each partition's power from     the top's whole sign-off run (run 037): its
          partitions                                              its own sign-off run, drawn at its M6 supply pins   IR check ran with both partitions' power and
                                                                  (9). A missing run fails the top's levels check.    passed (1.20% on VDD, 1.68% on VSS against
                                                                  An ir check alone (--only) then takes no power      2%); runs/017 shows an ir check alone
                                                                  for the partitions, so only whole runs count.       without partition runs
   R16    Flat timing, the judge of the one lane        high      Flat timing reads each level's netlist and each     run 022: SS setup +8.0 ps became +7.3 ps,
          constraint set at every instance, reads the             corner's SPEF from the level's whole sign-off run,  FF hold +9.7 ps became +7.8 ps; run 037
          flow's SPEF without cut resistances, so its             and refuses a missing, partial or stale run         passes; make flat-runs-fault refuses
          margins of a few ps rest on parasitics that             (flow/flat_runs.py).                                six bad runs (run 037, passes)
          were never signed off
   R17    The hand-off delivers SPEF that the flow      medium    The SPEF of each level and corner is copied from    run 037: every SPEF row reads parasitics
          extracted again, not the signed-off ones                the sign-off run that the manifest names and        same; make handoff-fault refuses a changed
                                                                  checked against it; the top Liberty is timed on     SPEF with a matching manifest row (passes)
                                                                  the top's signed-off SPEF.
   =====  ============================================  ========  ==================================================  ============================================

2. Checked and found sound
==========================

The interleaver is a bijection and two rows share at most one bit. The
buffer of W + 8 slots and its layout of eight words a slot hold, as does one row per
lane every second beat. The magnitude banks give 1,536 words as 8 x 192 with
three reads per four cycles against eight free. Sixteen patterns fit on four
decoders in four cycles, and the Chase round trip is 22 to 25 cycles in the
model's cases. Record delivery in four cycles meets the 5-cycle rule.

3. Review of the flip credits
=============================

The flip credits and queue entries of eight for each pair of lanes
(doc/specification.rst, section 4.10) were reviewed against the
requirements, the specification, the model and the first version of the
RTL change, by working their cases through an independent simulation of
the RTL with mutants of its own. The findings are given below. The review
found no case in which the RTL returns or counts credits wrongly: the bound
of one credit kept over, the counters' widths, the late discard, the
oldest-chunk choice and a core reset with a credit kept over all behaved as
specified.

.. table:: Review findings of the flip credits

   =====  ============================================  ========  ==================================================  ============================================
   No.    Failing case                                  Severity  Fix                                                 Cover
   =====  ============================================  ========  ==================================================  ============================================
   C1     The bench lists held only the twelve runs     high      The new cases run in the bench lists of the lane,   run 025: bench 16 of 16 with the four new
          without the new cases, so none of them ran,             the Chase and the top (designs/ebro_lane.json,      cases (pass); the review's mutants B, C and
          and an unclamped return field, which loses              ebro_chase.json, ebro_fec.json).                    D are caught by credit_spread,
          all eight credits of a spread, passed                                                                       race_traffic_eco and queue_stress_pairs
   C2     The lane's mutants sit in u_lane0, which      medium    Case credit_return: lane 0 frees eight credits of   run 026: bench passes; an RTL copy in which
          never frees more than four credits of one               lane 2 in one cycle and returns them as 7 and 1,    u_lane0 alone keeps no held-over credit
          source in a cycle, so no mutant of its                  twice (doc/model.rst, section 6.3). The             fails credit_return (HELD 1) and passes the
          spread logic can be caught                              r1_below_array run plays it.                        earlier runs
   C3     A lost held-over credit is not caught: a      medium    credit_return needs all eight credits of lane 2     run 026: credit_return passes on the RTL and
          pending bit cleared every cycle passes every            back for its second burst, so a lost credit holds   fails with every held-over bit kept at 0
          run, the source's counter ending at 7                   a decode. The testbench cannot read the counters,   (HELD reads 1, case gives 0)
                                                                  since a sign-off bench must not reach inside the
                                                                  design.
   C4     After an outgoing merge the model reuses the  low       None yet: no stream of 16 model runs has a merge    open
          freed entry for a flip arriving in the same             and an arrival of that source in one cycle. The
          cycle, the RTL only in the next, which can              rule is to be stated in section 4.10 and the model
          change which word is written first                      made to free at the cycle's end.
   C5     The sign-off configurations hold no targets   low       Goals of at most 65 held decodes and 256 bits a     run 027: goals pass (54 held decodes, 256
          for the held decodes                                    cycle on the workload, in the lane and top          bits)
                                                                  configurations (signoff/ebro_lane.toml,
                                                                  ebro_fec.toml).
   C6     The model's self-check always ends with one   low       The failure stays listed (doc/model.rst, E1), and   listed miss
          failure (race_traffic at eight credits),                race_traffic_eco reaches the race at eight
          which can hide a new one                                credits.
   C7     doc/interface.rst called flip_out_credit the  low       interface.rst section 3.1 gives the credits         document
          credits freed, with no word on the held-over            returned, with the credit kept over.
          credit
   =====  ============================================  ========  ==================================================  ============================================
