.. ==========================================================================
.. 033-release-1.2-first-layout.rst : first layout of the folded sources
.. ==========================================================================

=========================================================
Run 033: first layout and sign-off of the folded sources
=========================================================

1. Run
======

Every level was laid out in the working tree from the sources with the
credit change folded in and the fabric reset repairs (commits 636600a to
48d54ff), and ``make signoff`` then signed off the lane, the Chase and the
top whole, one at a time. The Chase was still the one before its register
names were mended (runs/032). The run found four faults of the flow and
the testbench, none of the design's function. Each was mended before the
record run (runs/034).

2. Lane outline
===============

The floorplan sized the lane at 54% of its netlist, which the credit
change had grown from 52,117 to 59,521 cells. The lane became 64.8 um
tall (14,697 um2), and the top 285.6 x 456.8 um (130,451 um2), both over
their locked die-area goals of 13,500 and 118,500 um2. At the top the
partitions then stood at a west offset of 35.262 um, which is no multiple
of the 48 nm M5 pitch, so their pins fell off the top's tracks:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_lane0/flip_out_valid[0] (ebro_lane).
   1854 pins have none

The lane keeps release 1.0's outline instead (``frozen_rows`` of 210 in
flow/ebro_lane.tcl, 226.8 x 58.86 um). The netlist fills 59.6% of its core
at the floorplan, against the 54% at which the outline was sized for
release 1.0's netlist. Placed at 64.2% and routed at 67.8%, it met timing
at the flow's slow corner with 12.7 ps of hold.

3. Sign-off findings
====================

.. table:: Whole runs of run 033

   ============  ===================  ==========================================
   Level         Verdict              Failed checks
   ============  ===================  ==========================================
   ebro_lane     SIGNOFF FAIL         gatesim 0 of 24, drc 3 of 4
   ebro_chase    SIGNOFF FAIL         electrical 12 of 13
   ebro_fec      SIGNOFF FAIL         drc 3 of 4 (the lane's cut, merged in),
                                      levels 0 of 2 (the partitions' verdicts)
   ============  ===================  ==========================================

* gatesim: every gate-level run from seed 3 and from all ones stopped at
  0 ns with "ahb_hreadyout is not low while ahb_hresetn is low". The bench
  checked the fabric reset from time 0, while a pin held low from time 0
  clears the synchronizer's flops only at the first clock edge in
  simulation. The check now starts at the first rising edge of
  ``ahb_hclk``. All 24 runs then passed (an ``--only gatesim`` run).
* drc: one ``V0.M1.AUX.3`` cut at (87.984, 1.745) in the lane. It is now
  listed for the lane's eco stage (flow/ebro_lane.tcl), which routes the
  net of that pin again.
* electrical: the Chase's ``soft_valid`` port met the enable of
  ``u_soft_gate``'s clock gate with no buffer. Placement had left the port
  on a buffer, and the clock tree stage's repair moved the gate's enable
  onto the port's own net. Placement now checks that every port net meets
  buffers or inverters alone and marks those nets do-not-touch
  (flow/place.tcl). scan_en and test_mode, constant in every mode, are left
  out, as sign-off leaves them out.

The lane's figures in this run: setup +23.1 ps at SS, hold +12.5 ps at
FF, 31.3 mW on the workload, 0.67% static drop, mutants 26 of 30 and 19
of 20, coverage 99.8% of lines and 99.6% of branches.
The top's own figures: setup +90.5 ps at SS, hold +9.7 ps at FF, 202.2 mW
with the partitions. Its ``V0.M1.AUX.3`` marker at (114.34, 213.43) is the
lane's cut, 26.352 um east and 211.68 um north of it in ``u_lane0``. The
own checks that followed ran on layouts that the floorplan check's stage
rules had rebuilt after the flow changes above, so flat timing refused the
sign-off runs as made on other layouts. These checks were not judged in
this run.
