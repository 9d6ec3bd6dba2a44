.. ==========================================================================
.. 025-credit-eco-function.rst : model, cases and RTL of the credit ECO
.. ==========================================================================

================================================
Run 025: model, cases and RTL of the credit ECO
================================================

1. Change
=========

Release 1.1 gives each source lane eight flip queue entries and eight
credits for each destination (doc/specification.rst, section 11). The
change is made as an ECO on release 1.0: rtl/, model/, tb/ and tests/
stay as they are, and ``make eco-src`` applies eco/model.patch and
eco/rtl.patch to a copy in build/eco/src. This run covers the model, the
cases and the RTL patch with its function checks. The layout ECO on the
routed lane has not been started.

2. Model and cases
==================

The patched model at four credits (``--credits 4``) writes every case file
of tests/cases byte for byte, and its decoded error rates and held counts
at 4, 6, 8 and 16 credits equal those of release 1.0's model with
``--credits`` (doc/model.rst, section 9.4). At eight credits no lane frees
more than five credits of one source in a cycle in any study run, so the
spread never acts there. ``make eco-cases`` writes 22 cases into
eco/cases, four of them new: ``credit_burst``, ``credit_spread``,
``race_traffic_eco`` and ``queue_stress_pairs``. CI runs ``make
eco-cases-check``.

The patched model's self-check gives 83 passed and 1 failed at eight
credits. The failure is ``race_traffic reaches its condition``: at eight
credits that case has no race. It stays in as a listed miss, and
``race_traffic_eco`` reaches the same race at eight credits (doc/model.rst,
section 9.5, E1).

3. RTL patch
============

eco/rtl.patch sets ``QUEUE_SHARE`` 8, widens the credit counters to 4 bits
and adds the spread in the lane buffer, with one held-over bit for each
source, since at most one credit is ever held over. It adds 376 registers
(16 queue entries and their state, the four held-over bits and the fourth
bit of each credit counter) and no port. Synthesis of the first version
gave 67,585 lane cells (release 1.0: 52,119) and a layout estimate of
-148 ps, so it misses the ``size`` limit of 63,000 cells. The queue's
pairwise pick and take grow with the square of the entries. A two-level
form of the same logic is being written and is not in this run.

4. Function checks on the first RTL version
===========================================

.. table:: Function checks of the ECO's RTL, first version

   ================================================  ==================================================
   Run                                               Result
   ================================================  ==================================================
   ``signoff run signoff/ebro_fec_eco.toml --only    lock, design PASS; bench PASS, 16 of 16 runs on
   lock,design,bench``                               eco/cases, the four new cases among them
   ``signoff run signoff/ebro_lane_eco.toml --only   lock, design, bench (15 of 15), coverage PASS
   lock,design,bench,mutants,coverage``              (99.8% lines, 99.6% branches); mutants FAIL:
                                                     23 of 30 caught, 76.7% against 85%; control
                                                     mutants 95.0% against 70%
   ``make eco-burst``                                credit_burst at four credits passes on release
                                                     1.0's RTL with ``HELD`` 2 and fails on the ECO's
                                                     (``HELD reads 0, case gives 2``); at eight
                                                     credits it passes on the ECO's RTL and fails on
                                                     release 1.0's (``HELD reads 2, case gives 0``)
   ================================================  ==================================================

The seven surviving mutants of the lane are listed below. Three are in the
queue logic that the ECO changes, and three of the other four also
survived in release 1.0's draw.

.. table:: Surviving mutants of the ECO lane, first version

   ========  ===============================================================
   Mutant    Point
   ========  ===============================================================
   4         ``ebro_record_merge.sv`` 171, ``!early_discard[k]`` stuck at 1
   6         ``ebro_bch_decode.sv`` 253, ``parity_q || no_root_q`` stuck at 0
   11        ``ebro_hard_ram.sv`` 15, a race filter gate's clock inverted
             at a buffer RAM's write clock
   14        ``ebro_lane_buffer.sv`` 254, one bit of ``entry_age`` inverted
             in the age compare of ``ahead_of``
   20        ``ebro_lane_buffer.sv`` 283, ``entry_age[f] == entry_age[e]``
             stuck at 1 in ``take``
   23        ``ebro_lane_buffer.sv`` 187, the grant term stuck at 0 in
             ``insert``
   28        ``ebro_lane_commit.sv`` 125, ``held && !read`` stuck at 0 after
             a period start
   ========  ===============================================================

5. Review
=========

The change was reviewed against the requirements, the specification and
both patches (doc/design_review.rst, section 3). The review simulated the
patched RTL on its own and found no case in which credits are returned or
counted wrongly, and a core reset with a credit held over leaves every
counter at 8. It found that the ECO bench lists did not yet run the new
cases (C1, fixed in this run: three mutants of the review are caught by
them) and that two kinds of fault are not yet caught: a mutant of the
spread in u_lane0, where the lane's mutants are drawn (C2), and a lost
held-over credit (C3). These are open.

6. Not done
===========

* The mutants bar is missed. The survivors need better tests, and the
  draw will change with the two-level RTL. Findings C2 and C3 are open.
* The RTL misses the ``size`` limit; no layout, equivalence, scan, timing
  or power check has run on the ECO.
* The top's mutants and coverage on the ECO were not run.
