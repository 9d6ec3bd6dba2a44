.. ==========================================================================
.. 012-first-route.rst : partitions from placement to GDS
.. ==========================================================================

=====================================
Run 012: first route of the partitions
=====================================

1. Inputs
=========

The new stages cts, grt, route, repair and final took the lane and the
Chase from placement to GDS on the RTL of commit 1340ed7 (the assertion
change alone, which synthesis drops, so the netlists are those of run
011). Each stage saves its database, and each attempt below restarted from
the stage that changed. Slacks are at the slow corner for setup and the
fast corner for hold, with propagated clocks, 5% derates and 30 ps of
setup uncertainty. The SRAMs have a typical view only, so every figure is
an estimate.

2. What failed and what was changed
===================================

The lane's first detailed route stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_buffer.g_half\[0\].u_ram.u_ram/rdata_out[0]
   (fakeregfile_128x64). 420 pins have none ... 420 pins of blocks lie on no track
   of their layer

The register files were turned by 90 degrees, which put their M4 pins on
the bottom edge as 24 nm squares in a row along one M4 track. They now
stand upright, back to back (R0 and MY), with the pins facing the logic
on either side. Twenty partition pins on M6 had no access either, because
the M6 straps ran out to the die edge; the straps now end at the core.

The Chase's first global route overflowed in its bank channels:

.. code-block:: text

   [WARNING GRT-1285] 1395 nets must cross the edge of the area from (18.2, 122.5)
   to (30.2, 144.7) um, but at these settings the router counts 1255 tracks across it

Its banks filled 184 of the 188 um of width, leaving 10.9 um between the
pin edges of each pair. The partitions were widened to 226.8 um, as
doc/floorplan.rst had proposed, which gives the Chase channels of 20.52 um
and makes the lane 58.86 um high.

Memory clock pins. Taken off the tree and hung on the nearest ungated
register leaf, the Chase's banks sat 46 to 139 um from their leaf and the
Chase missed setup by 323 ps and hold by 472 ps after the tree. The banks
now stay on the tree. The lane's register files stay on register leaves
2 to 8 um away, but their two 25 fF clock pins on one BUFx12 leaf gave
137 ps of routed slew at 48 registers (``CTS-0972``); each pin now has a
BUFx12f of its own, and the routed register clock slew is 43 ps.

The first whole sign-off of the lane (build/signoff/lane-full, on a layout
before the two changes below) passed 23 checks, among them slack at every
corner and mode, equivalence, rtl, gatesim from random starts, routing,
LVS, power (30.7 mW), IR drop and clocks. It failed on:

* structure: ``test_mode`` is not read in a partition, now listed under
  ``[[allow]]`` with its reason.
* electrical: ten repair inverters at 366 ps of slew against the cells'
  320 ps, where the flow had seen none over. Repair now works to 280 ps.
* drc: one V0.M1.AUX.3 inside an AOI21xp33 at (183.25, 44.69), a class
  that stock blocks do not have.
* mutants: the pending row that the new cases had closed.
* record: no row in runs/signoff.csv, since the run was not recorded.

The Chase's detailed route did not converge: 8,830 violations after six
iterations and 13,786 after eleven, most of them M6 shorts. Global route had
22% of the die above what detailed routing can fill, with the worst spot
at the west edge beside the first bank. Its 778 soft pins ran up the whole
west edge, so the soft bus could reach the logic only across the banks, on
M6. A lower placement density (0.45 for 0.62) changed nothing there and
cost 273 ps of setup at global route, so it was dropped. The soft pins now
stay below the banks, on M2, M4 and M6, and the share of the die above
100% fell to 11.6%, with setup met at global route.

3. Results
==========

The lane's stages, after the changes above, are given below.

.. table:: Lane stages

   ======  ========  =======  ==========================================
   Stage   Setup ps  Hold ps  Notes
   ======  ========  =======  ==========================================
   cts     met       +10.0    skew 7.6 ps estimated, latency 296-304 ps
   grt     met       +10.9    no overflow, 0.6% of the die over 100%
   repair  +23.3     +10.7    routed skew 75 ps, slew 42.7 ps
   final   met       +10.7    0 wiring faults, 0 router markers
   ======  ========  =======  ==========================================

The routed lane holds its floorplan targets (``make
pnr-check-final-ebro_lane``): sized at 53.66% for 54%, 61.31% with
buffers and taps, 3.3% SLVT cells, every pin on its edge and 5,935 scan
flops in eight chains.
