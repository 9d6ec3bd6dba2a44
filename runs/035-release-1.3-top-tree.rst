.. ==========================================================================
.. 035-release-1.3-top-tree.rst : top clock tree after the register fix
.. ==========================================================================

=================================================
Run 035: the top's clock tree after the ERROR fix
=================================================

1. Run
======

A clean clone of commit b7a3a18, which answers a transfer that another
subordinate ends during the fabric reset with the ERROR at once, was laid
out with ``make synth``, ``make pnr-partitions pnr-abstracts`` and ``make
pnr-ebro_fec``. The lane and the Chase came out byte for byte as in run
034 (same DEF, netlist and Liberty views), because their sources did not
change. The top's netlist gained the two response flops, 9,056 cells at
synthesis against 9,115.

The flow's last report of the top missed setup by 10.8 ps, and a sign-off
run of the slack and electrical checks on that layout gave:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 203 s
         fail setup/func/SS: -0.015928 ns (at least 0), rst_n to
         u_reset.u_partition_bypass.u_select/A2; 2 of 10478 endpoints miss

2. Cause
========

Both failing endpoints are paths from ``rst_n``, which the func SDC bounds
by one core period with ``-ignore_clock_latency``, while its input delay
counts from the mean clock arrival at the top's registers. That arrival
had risen from 535 ps to 651 ps. The tree builder had filled the top's
leaves to 27 to 29 sinks, where release 1.2's tree had 14 to 15, so the
trunk had fewer branches and was built of smaller cells (BUFx4f and BUFx5
at its first two levels, against BUFx12f). The Chase's clock pin was
reached at 397 ps instead of 284 ps, and the top's registers, which are
balanced against the partitions' inner registers, followed. The
synchronizer stages behind the same pins kept only 12.5 and 20.4 ps.

Three changes were tried at the tree stage alone, from the same placed
database, each with the stage's own timing repair after it.

.. table:: Tree stage from the placement of run 035

   ===================================  =============  ===========  ================
   Tree option                          Tree buffers   Latency ps   Slack after repair
   ===================================  =============  ===========  ================
   as in release 1.2                    264            274 to 665   -92.1 ps
   root cell BUFx16f                    258            255 to 659   -81.5 ps
   slew aim 30 ps                       291            238 to 608   -28.9 ps
   leaves of at most 15 sinks           362            192 to 565   +17.3 ps
   ===================================  =============  ===========  ================

3. Fix
======

The top's tree leaves now hold at most 15 sinks (``tree_leaf_sinks`` in
flow/ebro_fec.tcl, applied in flow/cts.tcl). The lane and the Chase keep
the builder's own clustering. The top was laid out again from its tree
stage, and the same sign-off checks then passed.

.. table:: Top before and after the leaf bound

   ===========================  ===================  ===================
   Figure                       Leaves up to 29      Leaves up to 15
   ===========================  ===================  ===================
   core_clk tree latency, SS    274.5 to 665.2 ps    192.3 to 564.7 ps
   flow's last setup            -10.8 ps             0.0 ps (met)
   flow's last hold             +11.0 ps             +13.7 ps
   sign-off setup, SS func      -15.9 ps             +64.0 ps
   sign-off hold                +10.3 ps             +13.5 ps
   worst reset path             -15.9 ps             +80.0 ps
   ===========================  ===================  ===================

Only the slack and electrical checks were run on these two layouts. The
record run of release 1.3 (runs/036) builds every level again from a
clean checkout with the bound in place.
