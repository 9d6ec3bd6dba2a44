.. ==========================================================================
.. 016-rebuilt-signoff.rst : whole sign-off runs of the rebuilt levels
.. ==========================================================================

============================================
Run 016: whole sign-off of the rebuilt levels
============================================

1. Inputs
=========

Every level was rebuilt by ``make pnr`` from synthesis to GDS and views
with the frozen budgets of run 013 and the RTL frozen at commit 1340ed7.
Three fixes came in ahead of this run:

* The routed repair frees scan_en (commit 5bd5e77), so that the enable's
  tree is repaired against the slew limit on extracted wires. Before the
  whole runs, ``signoff run --only electrical`` on the rebuilt lane and
  Chase (build/signoff/elec-NAME) passed with no pin over the limit.
* The top's grid puts its 1.6 um M8 and M9 pairs 1.0 um apart, and the
  partitions' M7 straps on the core grid's lines (commit bbd0b15). Before
  it, the rebuilt top ended routing with 101 markers and its extraction
  stopped on 53 nets touching another.
* An ECO stage reroutes the Chase's two V0.M1.AUX.3 pins with the cuts
  held clear (commits f69adfa and 6bf74b1).

The layouts were built by the scripts of commit 6bf74b1, in which every
level's hand-off files were written. ``signoff run --record`` then ran
once on each level, one at a time: lane, Chase, top. The simulations of
the routed netlists ran after commit d0176c0, which only adds filler
models for the simulator. The SRAMs have a typical view only, so timing,
power and IR figures are estimates.

2. Layouts
==========

The flow's own figures after the routed repair and the ECO stage are
given below (slow corner for setup, fast for hold, flow limits).

.. table:: Rebuilt layouts

   ==========  ========  =======  ===================================================
   Level       Setup ps  Hold ps  Notes
   ==========  ========  =======  ===================================================
   lane        +41.1     +12.7    no router marker; the ECO stage has no list
   Chase       +17.8     +10.4    two nets rerouted by the ECO stage, no marker left;
                                  one wire loop on M1 as before
   top         +27.9     +13.0    no router marker, no wiring fault
   ==========  ========  =======  ===================================================

The floorplan and scan targets hold on every routed level (``make
pnr-check-final-NAME``): lane 61.3% placed, 4.1% SLVT; Chase 54.9%
placed, 13.8% SLVT; top 6.4% SLVT, channels 5.94 um, die 270.702 x
433.080 um, 44 chains of 3,849 top flops and all partition chains.

3. Sign-off
===========

.. table:: Whole runs

   ==========  ===========================  ==============================================
   Level       Verdict                      Failed or open
   ==========  ===========================  ==============================================
   lane        SIGNOFF PASS                 none: 27 checks passed, the rest N/A
   Chase       SIGNOFF FAIL                 ir: 1.24% on VDD and 1.27% on VSS against 1%
   top, 1st    SIGNOFF FAIL                 ir: the pending row found nothing to hold;
                                            drc: one V0.M1.AUX.3 marker; levels open
   top, 2nd    SIGNOFF OPEN                 drc and levels, both on the pending list
   ==========  ===========================  ==============================================

Lane: setup +38.5 ps and hold +10.4 ps over all corners and modes, scan
enable slew at most 252 ps against 320, IR drop 0.66% (VDD) and 0.76%
(VSS), power 30.9 mW, DRC clean on the sampled windows, coverage 99.8% of
lines and 99.6% of branches, mutants 26 of 30 and 20 of 20.

Chase: setup +30.6 ps and hold +10.0 ps, slew at most 263 ps, power
64.4 mW, DRC clean (V0.M1.AUX.3 gone after the ECO stage, on the same
sampled windows that found both markers before; draws 1 and 2 of the
windows had found no others), coverage 100%, mutants 29 of 30 and 16 of
20. The IR drop peaks at 8.7 mV in the cells between the banks along the
north edge, west end (u_store, about (38, 118)); the rest of the die
stays under 4 mV. Run 014 read 0.94% on the same partition grid.

Top: setup +41.0 ps and hold +13.1 ps over all corners and
modes, power 200.7 mW with the partitions, IR drop 1.24% (VDD) and 1.68%
(VSS) against 2% with the partitions' power, worst inside the Chase at
about (140, 335). The pending row for the top's IR, kept from run 014,
then held nothing, which fails a run; it was removed after. The DRC deck
ran on 247 of the die's 1,232 windows and found one V0.M1.AUX.3 marker at
(148.09, 210.46), in a top-level cell in the channel between lane 1 and
lane 0, under pin A2 of the OAI22x1 remap14797: the same class as the
Chase's. Listed for the ECO stage, it could not be cleared that way: with
the cut held clear the pin had no access point left, and the router ended
with the net open, so the stage stopped and the list was taken out again.
The marker stands in signoff/pending. The levels check stays open on the
Chase's IR miss. The top's run was then made again, whole, on the same
files (the rebuilt top's hand-off files had the same checksums) with the
pending list of commit a568dfb: SIGNOFF OPEN, 27 checks passed, drc and
levels open on their rows, every figure as in the first run.

4. Project checks on the routed levels
======================================

* Flat timing (``make flat-timing``, build/flat/final): SS functional
  setup +13.5 ps, the Chase's scan_out; SS hold +19.8 ps; FF hold +7.3 ps;
  shift met at both corners. The -2.7 ps of run 015 is gone.
* Scan flush (``make scan-shift``): 8 of 8 chains in the lane and the
  Chase, 44 of 44 at the top.
* Reset from X (``make reset-x``): every control output known at every
  level.
* Bad inputs (``make pnr-check-faults sim-faults flat-timing-fault``):
  the floorplan faults, a cut scan chain, a register without reset and a
  SPEF with half the Chase's nets removed are each refused.

5. Next
=======

The Chase's IR drop (1.24% against 1%) keeps the Chase and, through the
levels check, the top from PASS. The drop sits in the cells along the
north edge between the banks, which the grid reaches only through the
channels' M5 straps; the Chase's grid needs more metal there. The top's V0.M1.AUX.3
pin needs another repair than the ECO stage's obstruction (a move or a
flip of the cell, or another drive strength). Then both runs again,
Chase first. ``make signoff`` has not run from a clean
checkout in this round.
