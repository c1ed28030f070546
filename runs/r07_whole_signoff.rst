=======================================================
r07: whole sign-off run on the routed layout, crossings
=======================================================

The sign-off command ran whole on the routed layout of commit 33a9897, rebuilt unchanged from
the flow (``signoff run signoff/kpd.toml -j 8 --record``, out build/signoff/full1, configuration
of commit c99317b). It took 1 hour 56 minutes, most of it in ``drc``, whose extra rules ran for
about 100 minutes on one core each. The verdict was SIGNOFF FAIL on one check.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 188 s
           fail unlisted/func: 397 crossings with no [[crossing]] entry: u_apb_regs.shadow_contrast[9]
           (pclk) to u_cfg_cdc.stage_contrast[9] (clk), ... and 9 more
   PASS  drc          3 of 3 items passed, 6949 s
           note: density was not checked
   SIGNOFF FAIL kpd (not signed off): 28 passed; failed: crossings; not applicable: frozen,
   rebuilt, levels, faults, record

The configuration listed no crossing at all. The command found the five handshake levels of the
commit and snapshot handshakes already in the synchronizer structure, and the shadow, staging
and snapshot registers as data without a scheme. We listed the five levels as synchronizers and
the two data paths as qualified: the staging copy loads only on the synchronized commit request
while shadow writes are refused, and the snapshot registers load only on the synchronized
acknowledge. ``signoff run --only crossings`` then passed 5 of 5 items (build/signoff/crossings,
commit 8aef66b), and the entries went into CI's layout step.

The ``structure`` failure of r06 is gone: the 11 unread APB inputs are listed with their reasons.
Every other check passed. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.542 / +2.764 / +3.241 ns
   * - Hold slack, func, slow / typical / fast
     - +0.182 / +0.111 / +0.052 ns
   * - Setup slack, shift, slow
     - +6.097 ns
   * - Clock skew, port skew, clock slew
     - 0.195 ns, 0.084 ns, 64 ps
   * - Timed endpoints, exceptions, excepted endpoints
     - 73,816, 12, 1,588
   * - Cell area, utilization with macros
     - 2.298 mm2, 69.1% of the core
   * - Wire length, vias, router violations
     - 7.32 m, 1,027,513, 0
   * - Power on the workload run (slow corner, no glitches)
     - 248 mW, of which 74 mW in the macros and 36 mW in the clock tree
   * - Static IR drop
     - 0.14% (1.73 mV), ideal supplies on the TopMetal2 pins
   * - DRC markers, main and extra rules
     - 0
   * - Coverage, lines and branches
     - 99.8%, 99.4%
   * - Mutants caught, all and control
     - 90% (27 of 30), 85% (17 of 20)

The run wrote ``runs/signoff.csv``, which later runs' ``record`` check compares with.

The six survivors of r06 survived again, since the bench had not changed. The bench then got a
test for each (commit ef0290d), and ``signoff run --only lock,design,bench,coverage,mutants``
caught 100% of both sets with coverage unchanged (build/signoff/function2). One of these kills
is weaker than the rest: the ``tile_user`` mutant shows only when a frame's first slot waits for
credit, which the dense run provokes with its seed and back-pressure, not by construction.

Not checked by this run: metal density (the layout has filler cells but no metal fill), the
inside of the kit's SRAM macros, glitch power, and the scan chains, which the project's own scan
shift test covers (``make scan``).
