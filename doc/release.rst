.. ==========================================================================
.. release.rst : release notes of Ebro-FEC 1.0
.. ==========================================================================

====================
Ebro-FEC release 1.0
====================

1. Delivery
===========

Release 1.0 of Ebro-FEC is the hardened top ``ebro_fec`` in ASAP7, with
four instances of the lane partition and one of the Chase partition,
built from the RTL frozen at commit 1340ed7 by the scripts of commit
64cd488. Its layouts are the same, file for file, as those that the
scripts of commit 8cec0ca built. ``make handoff`` collects the views of each level into
build/handoff/NAME, as doc/integration.rst describes them.

.. table:: Views of each level

   ==============  ===============================================================
   Level           Views
   ==============  ===============================================================
   ``ebro_fec``    GDS with both partitions merged, DEF, routed netlist, LEF,
                   Liberty at SS, TT and FF, SPEF at each corner, SDC by mode
   ``ebro_lane``   GDS, DEF, routed netlist, LEF abstract, Liberty at SS, TT
                   and FF, SPEF at each corner, the one lane SDC of all four
                   instances
   ``ebro_chase``  the same, with the Chase's own SDC
   ==============  ===============================================================

Each folder carries a manifest with the size and sha256 of every file, the
commit and the run. The files that the sign-off runs read are checked
against the checksums those runs recorded (``make handoff``).

2. Verdicts
===========

``make signoff`` from a clean checkout gave SIGNOFF PASS at every level,
with every own check passing (runs/020, commit 64cd488, the same layouts
and figures as runs/018). The release runs, ``signoff run --release`` at
each level on the same layouts, are given below (runs/021).

.. table:: Release runs

   ==============  ============  ==========================================
   Level           Verdict       Main figures
   ==============  ============  ==========================================
   ``ebro_lane``   SIGNOFF PASS  setup +38.1 ps, hold +12.1 ps, 30.96 mW
   ``ebro_chase``  SIGNOFF PASS  setup +26.6 ps, hold +9.5 ps, 64.53 mW
   ``ebro_fec``    SIGNOFF PASS  setup +23.9 ps, hold +11.3 ps, 200.88 mW
   ==============  ============  ==========================================

3. Open items and limitations
=============================

No item of the sign-off is open. The points below were not checked, or
rest on estimates:

* The register files and banks have a typical view only, so timing,
  power and IR figures are estimates.
* The DRC deck ran on a sample of windows, about a fifth of each die.
* Hold across a partition boundary and paths through a partition are
  judged by the project's flat timing, not by the sign-off.

The design itself has these known limitations, which are facts of the
frozen RTL and not misses of the sign-off:

* Decodes are held from an input error rate of about 0.05%, caused by
  flip credits (doc/model.rst, section 7.3). The decoded error rate
  against the input error rate is given in doc/model.rst, section 7.1.
* Most Chase results are dropped, so the Chase gains little.
* The lane is about 2.5 times its planned size, because the syndrome
  array absorbs eight records a cycle into every row.
