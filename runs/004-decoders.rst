.. ==========================================================================
.. 004-decoders.rst : choice of DECODERS from the counted lane cells
.. ==========================================================================

==============================
Run 004: decoders per lane
==============================

The lane was synthesized at both permitted values of ``DECODERS`` from the
RTL of commit b73ab54, with the functional lane SDC, SS libraries of RVT and
LVT, and the synthesis script of tools/. The three-decoder run used a copy
of the package with only ``DECODERS`` changed. The results are given below.

.. table:: Lane synthesis at both decoder counts

   ==========  =========  ==========  ==========  ====================
   DECODERS    Cells      Registers   Area (um2)  Estimated WNS (ps)
   ==========  =========  ==========  ==========  ====================
   4           59,869     6,011       6,990.8     -868
   3           54,524     5,577       6,433.3     -740
   ==========  =========  ==========  ==========  ====================

The specification sets ``DECODERS`` to the value whose lane comes nearest
the planned 21,000 cells, which is 3. The window is then 6 chunks and the
buffer 14 chunk slots. Both figures lie far above the plan, because the
syndrome array absorbs eight records a cycle into every row (about 9 cells
a bit), so the planned lane size is corrected to the counted figure in the
specification.

At three decoders the reference model decodes slightly worse than at four
(doc/model.rst, section on error rates), which is the price of the smaller
lane.

Both runs miss the clock by far. The worst paths ran from the incoming
records through the race filter and merge into the array, from the decoder
results through the commit order to the record registers, and from the
flip-queue insertion to an entry's clock gate. The record latency and the
decoder depth were therefore each lengthened by one register stage in the
specification (sections 3.2 and 4.4), within the 5-cycle rule.
