.. ==========================================================================
.. 017-chase-grid-pin-access.rst : Chase grid, M1 pin access, top margin
.. ==========================================================================

=========================================================
Run 017: Chase channel grid, M1 pin access and top margin
=========================================================

1. Causes and fixes
===================

Three misses of run 016 were taken up at their causes. The layouts were
rebuilt by ``make pnr`` from the frozen RTL (commit 1340ed7) and budgets,
and checked by separate sign-off runs, each in a folder of its own.

**Chase static drop (1.24% and 1.27% against 1%).** The map of run 016's
voltage files (flow/ir_map.py) put every pin over 5 mV in one 5 x 5 um
square, the north end of the first bank channel. It holds the upper
clock buffers (clkbuf_4_0_0, clkbuf_5_0_0, clkbuf_6_0__f) and the banks'
repair buffers at 11.8 uW/um2, 30 times the Chase's mean logic density.
The core pattern left the rails there 5.5 um past the last M5 strap,
because the strap beside each bank falls into the bank's halo, and put
the last M6 pair 3.3 um below the north edge of the core. The Chase grid
now has a strap wherever a rail runs more than half a pitch past its last
one (four a net, at both edges of the first and third channels), and an
M6 pair along the north edge of the core across the banks (commit
cf94e6b). The derivation is in doc/floorplan.rst, section 5.1. Rebuilt on
the routed run-016 database and solved with the same cell powers and feed
points, the new grid read 3.5 mV where the old one read 10.5 mV, so it
went into the flow unchanged.

**V0.M1.AUX.3 (the Chase's two markers, under AOI21xp5, and the top's
one, under OAI22x1).** The rule wants the M1 over each V0 cut exactly as
wide as the cut across the M1. At the top's marker, pin A2 of an OAI22x1
in orientation S has a 0.018 um arm at x 148.086 to 148.104, with a V0
cut near its end. The arm's centre lies halfway between two M1 tracks
(the tracks repeat every 0.036 um, the cell columns every 0.054 um, so
every second placement of a pin column is off its track). The router
set an access via on the track at each side of the arm and joined each
back with an M1 patch, which made the M1 0.054 um wide over the cut. The
Chase's markers had the same form. Any cell whose pin arm carries a V0
can meet it, so the routing stages now keep M1 access vias inside the pin
wherever they fit (flow/route_options.tcl, read by the route, repair and
ECO stages and by the routed repair's and marker repair's routes). The
ECO list of the Chase was dropped, and no ECO is listed at any level.

**Flat setup at the Chase's scan_out (-7.5 ps).** With the rebuilt Chase,
flat timing (``make flat-timing``, now judged by flow/flat_verdict.py)
missed by 7.5 ps at SS on the path from the last flop of a Chase chain,
over 430 um of top-level wire, to the top's scan_out[35]. The top's own
view, which reads the Chase from its Liberty view, met it. The top's
routed repair now aims at 20 ps of setup slack (``setup_margin`` in
flow/ebro_fec.tcl), and flat timing then read +8.0 ps there. The
partitions' layouts were not changed by this (their GDS and DEF had the
same checksums after the rebuild).

2. Checks
=========

.. table:: Before and after

   =========================  ==================  ==================  ============================
   Figure                     Run 016             Run 017             Check
   =========================  ==================  ==================  ============================
   Chase drop VDD             1.243%              0.260%              Chase ir, build/signoff/ir-chase-after
   Chase drop VSS             1.269%              0.251%              same
   Chase V0.M1.AUX.3          2 (ECO cleared)     0, no ECO           Chase whole run
   top V0.M1.AUX.3            1                   0                   top drc only, before the margin
   flat SS setup              +13.5 ps            -7.5 ps, then +8.0  make flat-timing
   flat FF hold               +7.3 ps             +9.7 ps             make flat-timing
   Chase cell area            3,196.1 um2         3,260.2 um2         Chase whole run (record)
   =========================  ==================  ==================  ============================

The lane's whole run on its rebuilt layout (only its routing changed)
gave SIGNOFF PASS: setup +38.1 ps, hold +12.1 ps, drop 0.66% and 0.76%,
30.96 mW. The Chase's whole run passed every check but ``record``, whose
cell area had grown 2.0% (limit 2%) with the new grid. That run was
made without ``--record``, so the figure is renewed by the recorded run
that follows (runs/018). Setup +26.6 ps, hold +9.5 ps, 64.5 mW.

The top's drc check (``--only drc``, 247 of 1,232 windows, the default
draw) on the layout before the margin found no V0.M1.AUX.3 marker, so its
pending row held nothing and was removed; the top's levels row went with
the Chase's IR row. A top ir check made alongside read 0.44% but is not
used: it ran while the partitions' whole runs were being redone, and took
no power for them.

3. Not checked here
===================

The top's whole run, and its drc on the layout with the 20 ps margin,
are left to runs/018, which rebuilds every level from a clean checkout.
The deck ran on sampled windows only (a fifth of each die).
