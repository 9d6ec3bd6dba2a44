.. ==========================================================================
.. 003-lane-equivalence.rst : equivalence of the first lane netlist
.. ==========================================================================

=================================
Run 003: lane netlist against RTL
=================================

1. Cause
========

The first lane netlist of run 002 (commit b0c1235, 75,901 cells) was
proved against its RTL with the job of ``make equiv-ebro_lane``: registers
free (``mode: replace``), the reference as word-level cells with the
synthesis stages as hints, and the two register files compared at their
pins. Under ``golden_x: free`` the run ended after 1,800 s without an
answer:

::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
   registers was found; name the reset, which may be rst_n=0

The reference findings name an x in the lane (``x Index in ebro_lane``),
which comes from the reads past the end of a vector that synthesis reports
as SV-276 in ``ebro_lane_commit.sv`` and ``ebro_stall_table.sv``. The RTL
leaves those values open and the netlist holds one choice of them, so the
job must let an x of the reference take any value.

2. Fix
======

The job takes ``golden_x: dont_care`` wherever the reference findings name
an x, an undriven net or an open case. The same netlist was then proved in
57 s. To see that the relaxed job still finds a fault, one XNOR2 of the
syndrome array (``u_array._45949_``) was turned into an XOR2 in a copy of
the netlist, and the check refused it under both settings.

.. table:: Equivalence runs on the lane

   ===================================  =============  ========================  =========
   Netlist                              ``golden_x``   Verdict                   Time
   ===================================  =============  ========================  =========
   b0c1235, 75,901 cells                free           INCONCLUSIVE (exit 2)     1,800 s
   b0c1235, 75,901 cells                dont_care      EQUIVALENT (exit 0)       57 s
   b0c1235 with one XNOR2 as XOR2       free           NOT-EQUIVALENT (exit 1)   265 s
   b0c1235 with one XNOR2 as XOR2       dont_care      NOT-EQUIVALENT (exit 1)   208 s
   eeea32d, 76,718 cells, ``make``      dont_care      EQUIVALENT (exit 0)       118 s with
   from a clean export                                                           synthesis
   ===================================  =============  ========================  =========

Both refusals named the same first difference, at output
``stall_syndrome[1]``. The Chase netlist of run 002 (20,477 cells) was
proved under ``golden_x: free`` in 11 s, with its eight SRAM banks compared
at their pins.

3. Not checked
==============

A pass under ``dont_care`` says nothing about the values at the reads past
the end, which the RTL should remove. No run paired registers one to one,
and the scan chains, which the layout flow stitches later, were not in
these netlists. A job under ``golden_x: free`` with the reset named
(``reset: {rst_n: 0}``) was started on the same netlist and had no verdict
after 540 s when this record was written.
