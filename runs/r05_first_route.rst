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
     - +0.826 ns
     - +0.698 ns
   * - hold WNS, slow / fast
     - +0.104 / +0.037 ns
     - +0.108 / +0.060 ns
   * - macro clock advance, slow
     - 0.843 ns
     - 0.813 ns (0.756 to 0.866)
   * - macro clock advance, fast
     - 0.370 ns
     - 0.346 ns
   * - port registers off the mean arrival, slow
     - 32 ps
     - 68 ps
   * - hold buffers
     - 188 (0.06%)
     - 1,213 (0.39%)
   * - cell area
     - 2.286 mm2
     - 2.298 mm2

Global routing ended with 118 tracks over the adjusted capacity on 109 gcell edges, none over
the real capacity. Congestion peaked on Metal2 (43%), then Metal3 (37%), Metal4 (35%) and
Metal5 (24%). The detailed router cleared them: it started at 963 violations, mostly
Metal2 spacing and shorts at the macro pin rows, and ended at 0 after its repair iterations.
It set aside 4 markers among supply shapes (Metal spacing on TopMetal1), which only the kit's
DRC deck will judge. No antenna violation was found.

Two changes decided this run. The channel region that kept logic out of the macro channels
was deleted after global placement, because the placer legalized every later buffer and clock
cell outside it, up to 370 um from its pins, which gave 0.4 ns clock slews and SRAM pin slew
failures. With the region gone, clock skew fell from 0.36 to 0.19 ns and global-route overflow
from about 2,500 to about 120 tracks. The macro branch of the tree is built from the planned
pin latency, asked for at 0.88 ns because the tree fell about 0.08 ns short of 0.8 ns.

A partial sign-off run on the routed DEF (``--only slack,clocks,electrical,routing,antenna,
placement``, build/signoff/flow2) passed all six groups: setup slack +0.542 ns, hold slack
+0.052 ns, clock skew 0.195 ns, port skew 0.084 ns, clock slew 64 ps, 0 router violations. DRC,
LVS, IR drop and power were not run in it.
