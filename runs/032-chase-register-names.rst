.. ==========================================================================
.. 032-chase-register-names.rst : the Chase's retimed registers explained
.. ==========================================================================

===========================================
Run 032: the Chase's retimed registers
===========================================

1. Cause
========

Since run 014 the Chase's configuration listed ``u_engine.best_*`` and
``u_engine.candidate_valid_q*`` under ``[[retimed]]``, because the rtl
check found that 32 of 2576 registers' next states differ from the RTL.
Synthesis keeps every register, so nothing was retimed. The difference
lay in the names of four registers.

``candidate_valid`` and ``candidate_valid_q`` were declared as unpacked
arrays of single bits (``logic candidate_valid_q [4]``). The sign-off
check reads the RTL with Yosys, which flattens such an array with element
0 at bit 3. In that reading, the bit named ``candidate_valid_q[0]`` holds
``!g_decoder[3].u_decode.fail`` and ``candidate_valid_q[3]`` holds
``!g_decoder[0].u_decode.fail``. The synthesized netlist names each
register by its element, so its ``candidate_valid_q[0]`` takes the
inverted ``fail`` of decoder 0. Paired by name, the four valid registers
were crossed, and the 28 ``best_*`` registers, whose next states read them
through ``group_wins`` and the winner loop, differed too. ``best_valid_q``
was left undecided. The other unpacked arrays of the engine have wider
elements, whose flattened names match no register of the netlist, and
none of them was among the points that differed.

2. Mend
=======

Both signals are now ``logic [3:0]`` (9e70853). Every use indexes one
bit, and the only whole assignment is ``candidate_valid_q <=
candidate_valid``, so the logic is the same, and bit d is decoder d in
every reader. The synthesis register record is unchanged, line for line,
in name, fate, output pin, polarity and clock gate. The ``[[retimed]]``
entry was then taken out (ee3f36c).

The rtl check reads its netlist from ``files.def``, so it was run on the
synthesized netlist through an unplaced DEF from ``flow/netlist_def.tcl``,
in a copy of the configuration under ``build/scratch`` with only that path
changed.

3. Results
==========

Each run used four threads on commit 636600a for the old netlist and on
9e70853 for the new one. The figures of synthesis are its own estimates.

.. table:: Synthesis of the Chase

   ===========  ======  =========  =======  ====================
   RTL          Cells   Registers  Area     Estimate at 941 ps
   ===========  ======  =========  =======  ====================
   636600a      22,548  2,560      13333.5  missed by 13 ps
   9e70853      22,500  2,560      13322.0  missed by 15 ps
   ===========  ======  =========  =======  ====================

.. table:: Checks of the synthesized netlists

   ==========================================  =======================================  ==============================
   Check                                       Verdict                                  Folder under ``build/``
   ==========================================  =======================================  ==============================
   rtl, old netlist, no ``[[retimed]]``        FAIL, 5 of 6 items: 32 registers differ  ``signoff/chase-rtl-1``
   rtl, new netlist, no ``[[retimed]]``        PASS, 7 of 7 items                       ``signoff/chase-rtl-2``
   rtl, new netlist, DEF of the flow script    PASS, 7 of 7 items                       ``signoff/chase-rtl-3``
   design, new RTL                             PASS, 14 of 14 items                     ``signoff/chase-design-1``
   ``make equiv-ebro_chase``, old netlist      equivalent, registers free               written over by the next
   ``make equiv-ebro_chase``, new netlist      equivalent, registers free               ``synth/ebro_chase``
   old against new netlist, registers paired   equivalent                               ``scratch/old-new``
   the same, two valid registers swapped       refused: those two points differ         ``scratch/old-new-fault``
   rtl, synthesized lane                       PASS, 7 of 7 items                       ``signoff/lane-rtl-1``
   ==========================================  =======================================  ==============================

On the new netlist, one point, ``u_engine.candidate_cost_q[0][5]``,
rests on 20,000 random cycles and is not proved by the rtl check; on the
old netlist 44 points had been undecided besides the 32 that differed.
The proof of the old against the new netlist pairs every register by name,
so it shows the change neutral at every port and register. Its bad input
swaps the D nets of ``candidate_valid_q[0]`` and ``[3]``, the crossing of
section 1 built into the netlist, and that is refused at exactly those two
registers, though as no answer rather than as a difference.

4. Lane and top
===============

The lane and the top declare their register arrays packed, and a Yosys
read of each level's RTL finds no flip-flop whose flattened bit differs
from its element: none of 817 flip-flop cells of that reading in the lane
and 3,594 in the top, against four in the Chase before the mend. The rtl check on the
synthesized lane passed with no entry, 27 points of
``u_arrival.real_update`` resting on random cycles. Neither configuration
has a ``[[retimed]]`` entry.

5. Not checked
==============

The mend was not carried through layout. The Chase's routed netlist was
not built, so neither the rtl check nor the equivalence proof has run on a
signed-off Chase of this RTL, and no whole sign-off run was made. The
benches were not run; the paired proof of the two netlists stands in for
them. ``make equiv-ebro_chase`` still leaves registers free and is not a
step of ``make signoff`` or CI.
