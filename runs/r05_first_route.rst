=============================
r05: first route to the GDS
=============================

The full design went through the whole layout flow (``make route gds``, build/flow, commit
33a9897): scan chains stitched by location after global placement, the ``clk`` and ``pclk``
trees, repair with the constraints read again after the tree, global and detailed routing on
Metal1 to Metal5, antenna check, fill and the GDS merge. Every figure below is the flow's own
report with its own extraction, not the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After routing
   * - setup WNS, slow
     - +0.872 ns
     - +0.698 ns
   * - hold WNS, slow / fast
     - +0.176 / +0.050 ns
     - +0.108 / +0.060 ns
   * - macro clock advance, slow
     - 0.791 ns
     - 0.813 ns (0.756 to 0.866)
   * - macro clock advance, fast
     - 0.360 ns
     - 0.346 ns
   * - port registers off the mean arrival, slow
     - 50 ps
     - 68 ps
   * - hold buffers
     - 207 (0.07%)
     - 1,213 (0.39%)
   * - cell area
     - 2.290 mm2
     - 2.298 mm2

Global routing ended with 140 tracks of overflow on about 130 gcell edges, all at the east
ends of the macro rows. The detailed router cleared them: it started at 963 violations, mostly
Metal2 spacing and shorts at the macro pin rows, and ended at 0 after its repair iterations.
It set aside 4 markers among supply shapes (Metal spacing on TopMetal1), which only the kit's
DRC deck will judge. No antenna violation was found.

Not checked in this run: the sign-off command's own timing, DRC, LVS, IR drop and power. They
are the next runs.
