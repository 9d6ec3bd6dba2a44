.. ==========================================================================
.. 014-first-signoff.rst : whole sign-off run of every level
.. ==========================================================================

======================================
Run 014: first whole sign-off runs
======================================

1. Inputs
=========

``signoff run --record`` ran once on each level, one at a time, on the
routed layouts of runs 012 and 013 (layout scripts of commit 8a24664, RTL
of 1340ed7, budgets before the revision of run 013). The configurations
were those of commit e4fc2ba, with the Chase's ``[[retimed]]`` entry still
missing. The port budgets were revised while the lane's run was under way,
and the top's constraints while the top's was, which left one artifact in
each (section 3). The SRAMs have a typical view only, so timing, power and
IR figures are estimates.

2. Results
==========

The checks that failed are given below. Every other check passed at every
level: lock, design, size, structure, crossings, equivalence, rtl (lane and
top), bench, gatesim from three random starts and from all ones on the
synthesized and the final netlists, coverage, mutants, placement, macros,
grid, parasitics, corners, slack in both modes at SS, TT and FF (lane and
Chase), clocks, constrained, sdc, power, IR drop of the partitions,
routing and LVS.

.. table:: Failed checks of the first whole runs

   ==========  ===========  =================================================  ==========================================
   Level       Check        Report line                                        Fix
   ==========  ===========  =================================================  ==========================================
   lane        drc          V0.M1.AUX.3: 1 marker at (187.03, 46.85)           AOI21xp33 turned into AOI21xp5 before the
                                                                               tree (8ea59e8)
   lane        electrical   slew: 18 pins over, worst 0.3231 ns (at most       scan-enable nets repaired too (e4fc2ba)
                            0.32), scan-enable pins
   lane        exceptions   set_case_analysis at ebro_lane.sdc:49 without      none needed: the SDC changed during the
                            reason                                             run, the Chase's run of the same passed
   Chase       rtl          32 of 2576 registers' next states differ           ``[[retimed]]`` entry; the equivalence
                            (``u_engine.best_*``)                              check proves the netlist (3e835fc)
   Chase       drc          V0.M1.AUX.3: 1 marker at (126.55, 10.39)           as for the lane
   top         electrical   22 ports meet logic with no buffer                 the top buffers its ports (9b46d56)
   top         slack        hold/shift/SS -0.0276 ns, ahb_hresetn to the       resets held inactive in shift (9b46d56)
                            fabric reset synchronizer
   top         exceptions   4 of 14 exceptions match no path                   none needed: a session on the same
                                                                               layout finds the paths; the SDC changed
                                                                               during the run
   top         ir           drop/VDD 3.1251% (at most 2), drop/VSS 3.664%      M7 at 5.4 um, M8 and M9 at 10.8 um
                                                                               (11533ab)
   top         drc          not judged: the run was stopped at 140 of 247
                            windows
   ==========  ===========  =================================================  ==========================================

The main figures of the three runs are given below. The top's run was
stopped after 140 of its 247 DRC windows, to free the machine for run
015, so it wrote no figures and no row of runs/signoff.csv; its slacks
are read from its timing reports (setup at SS func, hold at SS shift).

.. table:: Figures of the first whole runs

   ==========  ========  =======  ========  ========  ========  ==========  ==========
   Level       Setup ps  Hold ps  Power mW  IR %      Skew ps   Latency ps  Clock slew
   ==========  ========  =======  ========  ========  ========  ==========  ==========
   lane        +45.0     +9.9     31.0      0.67      18.5      278         29.6 ps
   Chase       +22.2     +10.7    64.1      0.94      20.7      304         26.7 ps
   top         +64.2     -27.6    n/a       3.66      n/a       n/a         n/a
   ==========  ========  =======  ========  ========  ========  ==========  ==========

Every marker of V0.M1.AUX.3 that was looked up sat inside an AOI21xp33 that
the router had reached (the lane's at (183.25, 44.69) in an earlier run,
the Chase's at (126.55, 10.39)). The deck runs on a sample of windows, so
more may exist.

3. Not run or not judged
========================

The runs were not repeated on the rebuilt layouts before this record was
written, so every fix above stands unproved by a whole run, and each miss
stays in signoff/pending.
