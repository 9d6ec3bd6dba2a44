.. ==========================================================================
.. 030-eco-ports.rst : ECO lane ports held to what the frozen top leaves
.. ==========================================================================

=============================================================
Run 030: ECO lane ports held to what the frozen top leaves
=============================================================

1. Cause
========

The ECO top of run 029 missed setup by 19.3 ps at SS on the path from
``u_lane3/dec_data[19]`` to ``u_output.spine_data[147]``. Both routed
lanes were read at SS on their own SPEF files (flow/eco_port_timing.tcl,
the tables of section 2), once with the SDC's budgets and once with every
port's delay at 0 on the ideal clock, which gives each port's time from
the clock port on.

* The ECO lane's outputs leave it later than release 1.0's: 68 ps on
  average over the 337 outputs, up to 195 ps. ``dec_data[19]`` is 149.6 ps
  later and ``dec_data[16]`` 195.3 ps later. Inputs changed by 17 ps on
  average.
* The lane's output budgets count from its clock arrival, and the ECO's
  clock came later: against the ideal clock, the output budgets moved 24
  to 76 ps (50 on average) later than in release 1.0. The inputs' did not
  move. So the ECO lane met every budget while its outputs came later,
  and the views handed the top that lateness.
* On ``dec_data[19]`` the clock reached the launching flop 36 ps later,
  the flop's QN drove 10.2 fF through an INVx1 with a 174 ps edge, and a
  BUFx3 drove the 20 fF port net (run 029's layout).
* The frozen top had 123.0 ps in hand through that pin in release 1.0
  (the top's own timing, worst of the four lanes), less than the 149.6
  ps that the ECO took. Through ``dec_data[16]`` it had 190.4 ps, and
  through ``scan_out[6]`` 136.1 ps against 127.6 ps taken.

The layout tool's own timing of the ECO top read -28.1 ps through
``dec_data[19]`` and -7.1 ps through ``dec_data[16]``, where sign-off read
-19.3 ps and +7.2 ps: 9 to 14 ps less slack than sign-off on those pins.

2. The stage
============

The ECO lane's layout now ends with a stage of its own
(flow/eco_ports.tcl, commit ebd1fe2): ``eco_route`` routes and repairs as
before, and the ``eco`` stage holds the ports before the final files.

* flow/eco_port_timing.tcl reads release 1.0's routed lane and top at SS
  on their own SPEF files and writes ``port_lane.txt`` (each port's slack
  on its budget and from the clock port on) and ``port_top.txt`` (the
  top's setup slack through each lane pin, the worst of the four lanes).
* A port may come later than in release 1.0 by the top's slack through
  it, less ``eco_port_margin`` (10 ps), and no less than nothing. The
  stage writes that limit as a delay on the ideal clock
  (``eco_ports.sdc``) for every port where it is tighter than the port's
  budget, and repairs the routed lane on those limits with no clock
  rounds. Sign-off keeps the budgets alone.
* The stage's timing reads its extraction back from a SPEF file for each
  corner. ``eco_route``'s closing report had been timed without wires,
  because the extraction alone does not reach the timer; it now reads its
  SPEF back too. No record cited that report.

On run 029's routed lane the stage held 209 ports, of which three failed: ``dec_data[19]``
by 36.6 ps, ``dec_data[16]`` by 14.9 ps and ``scan_out[6]`` by 1.5 ps. One
repair round resized 29 cells, added and removed none, and left no wiring
fault or router marker; every held port then met its limit, with setup
+1.9 ps over all ends and hold +10.5 ps in the stage's own timing. Read
again on the final files against release 1.0, ``dec_data[19]`` now leaves
the lane 78.4 ps later (149.6 before the stage), ``dec_data[16]`` 168.1 ps
(195.3) and ``scan_out[6]`` 88.6 ps (127.6); the outputs are 68 ps later on
average, as before, since the stage changed only these paths. The
layout tool's timing of the new ECO top read +43.1 ps through
``dec_data[19]`` and +20.1 ps through ``dec_data[16]``; its worst lane pin
is ``dec_data[24]`` at +16.5 ps, which the ECO had not changed.

The stage ran twice on that layout, first with the extraction handed to
the timer by an option of the layout tool and then through SPEF files as
committed: both wrote the same limits, and the final DEF was the same
file.

3. Sign-off
===========

``make eco-signoff`` ran in the working tree on that layout (the ECO lane
of run 029 with the new stage, the top assembled again).

.. table:: Verdicts of the ECO's whole runs, run 030

   ==============  ===========================  ======================================
   Level           Verdict                      Not passed
   ==============  ===========================  ======================================
   ebro_lane_eco   SIGNOFF PASS (29 checks)
   ebro_fec_eco    SIGNOFF FAIL (28 passed)     slack: nothing failed under the
                                                pending row of the run-029 miss,
                                                which was then removed; frozen
                                                (``tool:`` row)
   ==============  ===========================  ======================================

With that row removed, the top's slack check has nothing left to fail: its
37 items other than the row passed, with setup +23.9 ps (the top's own
reset path, as in release 1.0) and hold +11.3 ps. The boundary path that
had missed by 19.3 ps now meets. The lane's figures moved by the 29 resized
cells only: setup +0.85 ps at SS (an internal path, as in run 029), hold
+4.8 ps at FF, cell area 8,570.1 um2, power 31.6 mW. The top's power is
203.5 mW.

Every ECO own check passed: scan flush and reset from X on the ECO's
netlists and RTL, the top's final DEF against release 1.0's and its bad
input, the plan check's changed cell, and flat timing on the ECO's
sign-off parasitics.

.. table:: Flat timing on the ECO's sign-off runs, run 030

   ==========  ===========  ==========
   Session     Setup        Hold
   ==========  ===========  ==========
   SS func     +1.0 ps      +21.0 ps
   SS shift    +5322.5 ps   +21.0 ps
   FF func     +275.5 ps    +4.8 ps
   FF shift    +5614.6 ps   +4.8 ps
   ==========  ===========  ==========

The worst boundary setup is +28.5 ps (``u_chase`` ``scan_in``, SS func)
and the worst boundary hold +43.3 ps (``u_lane3`` ``scan_in``, FF func);
every one of the 220 boundary rows meets both. ``u_lane3`` ``dec_*`` out,
-4.2 ps in run 029, meets.

The top's ``frozen`` check, run alone again with signoff 1.6d, still stops
with "frozen.start is the final layout itself": the ECO top's final DEF
is release 1.0's byte for byte (sha256 e7aeaf88...), because the top keeps
its layout and only the lane's views and GDS change. Its ``tool:`` row
stays, and ``make eco-top-same`` stands in.

4. Not done
===========

* The ECO's top hold through the repaired pins is not held by the stage;
  the top's sign-off judges it (section 3).
* The stage reads the top's slack with the layout tool's own timing and
  extraction, not sign-off's; section 1 gives the difference seen on two
  pins.
