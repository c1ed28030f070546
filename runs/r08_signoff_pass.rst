=================================================
r08: clean rebuild and whole sign-off, SIGNOFF PASS
=================================================

``make signoff`` removed the layout results, rebuilt the block from the RTL to the GDS and the
hand-off views, ran the whole sign-off (``signoff run signoff/kpd.toml -D layout=build/flow -j 8
--out build/signoff/kpd``) and then the project's own checks. The design inputs were those of
commit ef0290d: the frozen RTL of commit 51001b8, the bench with the tests for the six former
survivors, and the crossings listed after r07. The flow took about 5 minutes and the sign-off
1 hour 52 minutes, most of it in ``drc``, whose extra rules run on one core each.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  crossings    5 of 5 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 306 s
   PASS  antenna      1 of 1 items passed, 312 s
   PASS  placement    3 of 3 items passed, 388 s
   PASS  grid         7 of 7 items passed, 428 s
   PASS  parasitics   3 of 3 items passed, 555 s
   PASS  electrical   19 of 19 items passed, 560 s
   PASS  slack        42 of 42 items passed, 566 s
   PASS  constrained  19 of 19 items passed, 790 s
   PASS  exceptions   3 of 3 items passed, 790 s
   PASS  clocks       16 of 16 items passed, 790 s
   PASS  sdc          21 of 21 items passed, 790 s
   PASS  power        4 of 4 items passed, 846 s
   PASS  routing      6 of 6 items passed, 1132 s
   PASS  macros       15 of 15 items passed, 1152 s
   PASS  gatesim      24 of 24 items passed, 1208 s
   PASS  ir           2 of 2 items passed, 1234 s
   PASS  rtl          7 of 7 items passed, 1307 s
   PASS  mutants      2 of 2 items passed, 1376 s
   PASS  lvs          12 of 12 items passed, 1657 s
   PASS  drc          3 of 3 items passed, 6736 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The rebuilt layout is the r05 layout again: the flow's final report, the sign-off figures and the
``record`` check (20 of 20 within 2% of the r07 figures in ``runs/signoff.csv``) all agree. The
project's own checks after the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_floorplan``
     - pass: 61.9% starting utilization, keep-out, macro places, halos and orientations, pin
       sides, Metal2 to Metal5 for signals, 16 chains holding all 16,794 scan flops, none ending
       on a synchronizer first stage, ``scan_en`` tree with at most 8 loads a net
   * - ``check_utilization``
     - pass: 61.9% (cells 1.828 mm2 and macros 1.510 mm2 of 5.393 mm2 of core less keep-out)
   * - ``check_hold_share``
     - pass: 0.39% (1,213 hold buffers, 8,858 um2 of 2.298 mm2)
   * - ``check_views``
     - pass: 0 of 21 checks failed, fast against slow 0.42 (minimum clk period), 0.40 (clk to
       ``kp_tdata[0]``), 0.53 (setup of ``pix_tdata[0]``)
   * - ``xstate``
     - pass
   * - ``scan``
     - pass: 16 chains, 16,794 flops, lengths 1,091, 1,090 (14 chains) and 443
   * - ``equiv``
     - pass: the routed netlist equals the RTL, 21 s

Figures of the run, from build/signoff/kpd/report.json:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.542 / +2.764 / +3.241 ns
   * - Hold slack, func, slow / typical / fast
     - +0.182 / +0.111 / +0.052 ns
   * - Setup and hold slack, shift, slow
     - +6.097 ns, +0.226 ns
   * - Clock skew, port skew, clock slew
     - 0.195 ns, 0.084 ns, 64 ps
   * - Macro clock advance, hold at the macro pins (flow report)
     - 0.813 ns slow, 0.346 ns fast; +0.11 ns slow, +0.08 ns fast
   * - Cell area, utilization with macros
     - 2.298 mm2, 69.1% of the core
   * - Wire length, vias, router violations
     - 7.32 m, 1,027,513, 0
   * - Power on the workload run
     - 248 mW (74 mW macros, 36 mW clock tree, 0.03 mW leakage)
   * - Static IR drop
     - 0.14% (1.73 mV)
   * - DRC markers, main and extra rules
     - 0
   * - Coverage, lines and branches
     - 99.8%, 99.4%
   * - Mutants caught, all and control
     - 100%, 100%

Left out by the run, as its notes say: metal density (the layout has filler cells and no metal
fill), the inside of the kit's SRAM macros (black boxes in LVS and DRC), glitch power (activity
from a run without cell delays), and 2,628 of 54,752 compare points of the ``rtl`` check (the
horizontal filters' products), which rest on 20,000 random cycles and not on a proof. The
``equiv`` and ``rtl`` checks compare with ``scan_en`` and ``scan_mode`` at 0, so the scan paths
rest on the project's scan shift test.
