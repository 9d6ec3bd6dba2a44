.. ==========================================================================
.. 010-placed-equivalence.rst : placed lane netlist proved against its RTL
.. ==========================================================================

============================================
Run 010: placed lane netlist against its RTL
============================================

1. Cause
========

CI proved only the synthesized lane equal to its RTL, while the layout
flow goes on to change that netlist. It swaps every flop for a scan flop,
stitches eight chains after global placement, buffers every port and
resizes and buffers cells in repair. The last netlist of the flow
(``place.odb``) was not checked by any step.

2. Fix
======

``make equiv-place-ebro_lane`` writes the placed database as Verilog
with the layout tool and proves it equal to the RTL with the synthesis job, with
three changes. The scan outputs are removed from the reference and from
a copy of the netlist, because the RTL ties them low and the flow drives
them from the chains. ``scan_en`` is held at 0, and the SS libraries of
RVT, LVT and SLVT are read, because repair may use all three. CI now runs
this target in place of ``equiv-ebro_lane``.

Each run was made with four threads on a clean export of the commit
named in the table below. The lane RTL of b3ee8cb is that of 18d7b0a.
At 8346bf6, which only realigns declarations of 3a2e511, the placed lane
came out the same, passed in 24 s and refused the same fault in 72 s.

.. table:: Equivalence runs on the placed partitions

   ==============================  ======  ============  =======================  =======
   Netlist                         Cells   ``golden_x``  Verdict                  Time
   ==============================  ======  ============  =======================  =======
   lane, e7fa78e                   59,488  dont_care     EQUIVALENT (exit 0)      30 s
   lane, e7fa78e, XNOR2 as XOR2    59,488  dont_care     NOT-EQUIVALENT (exit 1)  151 s
   lane, e7fa78e, scan_en free     59,488  dont_care     NOT-EQUIVALENT (exit 1)  110 s
   lane, b3ee8cb                   57,459  free          EQUIVALENT (exit 0)      29 s
   lane, b3ee8cb, XNOR2 as XOR2    57,459  free          NOT-EQUIVALENT (exit 1)  109 s
   lane, 0b767e0                   58,769  free          EQUIVALENT (exit 0)      29 s
   lane, 0b767e0, XNOR2 as XOR2    58,769  free          NOT-EQUIVALENT (exit 1)  119 s
   lane, 3a2e511                   59,769  free          EQUIVALENT (exit 0)      28 s
   lane, 3a2e511, XNOR2 as XOR2    59,769  free          NOT-EQUIVALENT (exit 1)  88 s
   Chase, 0b767e0                  26,225  dont_care     EQUIVALENT (exit 0)      15 s
   Chase, 0b767e0, XNOR2 as XOR2   26,225  dont_care     NOT-EQUIVALENT (exit 1)  55 s
   ==============================  ======  ============  =======================  =======

From a clean export of 3a2e511, ``make pnr-ci equiv-place-ebro_lane``
took 101 s for synthesis, placement, both placement checks and the proof.
The references of the lane from 18d7b0a on name no x, so those jobs run
under ``golden_x: free``. The pass line at 3a2e511 reads:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode replace, with registers free (not paired one to one), assuming
   inputs held at constants: scan_en=0; the golden powers up in whatever
   state serves; coarse_cells: true ...; boxes, compared at their pins
   alone: 2

All 329 outputs of the lane and the 292 pins of its two register files
were compared. The chains at 3a2e511 hold 5,935 scan flops, seven of 742
and one of 741.

3. Faults
=========

``make equiv-place-fault-ebro_lane`` turns the first XNOR2 of the
checked copy into an XOR2 and passes only on exit 1. The first difference
of each refusal is given below.

.. table:: Refused netlists

   ==============  ===========  ==============================================
   Netlist         Gate         First difference
   ==============  ===========  ==============================================
   lane, e7fa78e   ``_08855_``  ``flip_out_record[102]``
   lane, b3ee8cb   ``_08171_``  ``stat_late_flip[0]``
   lane, 0b767e0   ``_08202_``  ``stat_uncorrectable[0]``
   lane, 3a2e511   ``_08622_``  ``stat_late_flip[0]``
   Chase, 0b767e0  ``_08140_``  ``u_store.g_bank[0].u_ram.u_ram.addr_in[5]``
   ==============  ===========  ==============================================

With the ``constants`` line taken out of the job, the check also refused
the good lane netlist of e7fa78e, at the register file pin
``u_buffer.g_half[0].u_ram.u_ram.raddr_in[1]``, so the pass depends on
``scan_en`` being held.

4. Not checked
==============

The pass assumes ``scan_en`` at 0, so it says nothing of the shift path.
A chain with a flop left out or cut, or a wrong scan output, would pass
it. That path is covered only by the walk of ``make pnr-check-ebro_lane``,
which follows the nets from each ``scan_in`` port through the SI and QN
pins to its ``scan_out`` port but proves no shift behaviour. Registers
are free, not paired, and clock gates and clock crossings are not signed
off. The Chase target is not in CI.
