.. ==========================================================================
.. design_review.rst : review findings against the plan and their cover
.. ==========================================================================

=======================
Ebro-FEC design review
=======================

1. Findings
===========

The plan was reviewed twice against the requirements by working concrete
cases through it. Each finding below gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. A cover
marked planned names a test that is written but not yet passing, or not yet
written, and stays so marked until it passes.

.. table:: Review findings

   =====  =============================================  ========  =================================================  =================================================
   No.    Failing case                                   Severity  Fix                                                Cover
   =====  =============================================  ========  =================================================  =================================================
   R1     A virtual correction at the oldest window      high      Records carry the chunk number modulo 32, and an   case ``r1_below_array``; RTL assertion that no
          row with d = 1 sends a record to chunk t-9,              update outside chunks t-W to t+7 is not applied    update lands on a row of another chunk (planned)
          whose slot holds chunk t+7, which then                   (specification 4.3). The flip still applies while
          miscorrects                                              the row is stored and not output.
   R2     A late Chase result or a queued flip misses    high      The outgoing read merges queued flips of its row,  case ``r2_late``; RTL assertion that no
          the outgoing read and lands on the next                  a flip arriving at or after that read is discarded read-modify-write writes a row of another chunk
          chunk in the slot                                        by chunk number, and the scoreboard keeps only     (planned)
                                                                   results of rows at w >= 1 (4.10, 3.4).
   R3     Rows of adjacent chunks correct their shared   high      An incoming record is discarded when its           case ``r3_shared_bit``, in different lanes and in
          bit a beat apart, and the bit flips twice                destination row sent the partner record of the     one lane (planned)
                                                                   same bit within H - 1 = 8 cycles (4.7).
   R4     Flip queues overflow from remote lanes and     high      Four queue entries for each source, held by        case ``r4_queue_stress`` and ``high_error``; RTL
          Chase results                                            credits taken at commit and returned when the      assertion that no share overflows (planned)
                                                                   entry leaves (4.10). Chase results commit in the
                                                                   row's lane with that lane's credits (4.8).
   R5     Eight records a cycle on 128 rows need about   high      Each row takes one merged update a cycle, selected first synthesis cell count per unit in runs/
          35,000 cells in the array                                one-hot, and the array shifts once a period so     (planned)
                                                                   arrival wires to fixed rows (4.2, 4.3). The
                                                                   planned size is corrected with the counted cells.
   R6     At three decoders the old slot rule misses     medium    Decode slot s = DECODERS k + d takes window        model check that every row is decoded W times at
          local rows 3 and 7                                       position floor(s / 8) and row s mod 8 (4.4).       both values; the main cases, made at DECODERS = 3 (planned)
   R7     The hard-bit SRAMs give only 16                medium    Merging per word, oldest chunk first, the          case ``high_error`` with ``HELD`` read over
          read-modify-writes a lane per chunk period               outgoing merge and credits. Commits start to be    AHB-Lite; model study of the onset (planned)
                                                                   held back near 1.56% input error rate, counted in
                                                                   ``HELD`` (4.10).
   R8     A stalled row with errors only at virtual      high      None to the search: a row's virtual magnitudes     model study with and without virtual candidates
          positions gets no valid Chase candidate                  lie in 128 stored rows and cannot be fetched at    in doc/model.rst (planned)
                                                                   the rate. Every bit is reached through the row
                                                                   that stores it (5.3).
   R9     Reset release loses the first beat and the     medium    Input stages without reset as deep as the          runs ``core_reset``, ``fabric_reset``,
          first AHB access; a core reset alone leaves              synchronizer, ``ahb_hreadyout`` low while the      ``both_resets`` (planned)
          seven chunks without history                             register block is in reset, and rows of chunks 0
                                                                   to 6 after a core reset are never decoded (6).
   R10    The Chase is over its cell estimate            low       Counted at the first synthesis and carried into    first synthesis cell count in runs/ (planned)
                                                                   the floorplan.
   R11    A Chase result races a partner row's commit    high      Results return to the row's lane and commit there  run ``high_error``; directed case planned
          on its shared bit, so the bit flips twice                like a decode, dropped if the row was updated
          and the partner's syndrome disagrees                     since the stall, with the record history applied
                                                                   to all their records (4.6 to 4.8).
   R12    A lane-wide shared-bit rule discards valid     high      The rule is kept per destination row: a record is  case ``r3_shared_bit`` (same-lane part, planned)
          records between two rows of one lane                     discarded only if that row itself corrected the
                                                                   bit within the window (4.7).
   R13    After a core reset in mid-traffic the block    medium    The block has no chunk marker, so the demapper     run ``core_reset`` with the release at a random
          can stay misaligned to the line chunks                   must hold ``soft_valid`` low for two edges after   phase (planned)
                                                                   the release and restart at a chunk boundary
                                                                   (6.1).
   R14    With flip credits exhausted a Chase result     medium    A result commits in the cycle it reaches the lane  RTL assertion on the reported age; run
          can wait past 40 cycles and still commit                 or is dropped, and a stall-table entry expires at  ``high_error`` (planned)
                                                                   40 cycles, so no commit is later than 40 cycles
                                                                   after its stall (4.8).
   R15    The top's IR-drop run has no power for the     medium    The top's run takes each partition's power from    the top's sign-off IR run (not built yet)
          partitions                                               the partition's own sign-off run, drawn at its M6
                                                                   supply pins. A partition whose run is missing
                                                                   leaves the top's IR check failing.
   =====  =============================================  ========  =================================================  =================================================

2. Checked and found sound
==========================

The interleaver is a bijection and two rows share at most one bit. The
16-slot buffer and the 128-word hard-bit layout hold, as does one row per
lane every second beat. The magnitude banks give 1,536 words as 8 x 192 with
three reads per four cycles against eight free. Sixteen patterns fit on four
decoders in four cycles, and the Chase round trip is about 21 to 28 cycles.
Three register stages of record delivery meet the 5-cycle rule.
