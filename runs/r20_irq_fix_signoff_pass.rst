=====================================================================
r20: release 2.1, whole sign-off with ``--record``: SIGNOFF PASS
=====================================================================

``make irq_fix_signoff_run SIGNOFF_RELEASE=--record IRQ_FIX_SIGNOFF_OUT=build/signoff/kpd_irq_fix-whole``,
that is ``signoff run signoff/kpd_irq_fix.toml --record -j 8`` without ``--release``, with the
kit's extra DRC rules, on the layout of r19 (DEF SHA-256 ``0a6484aa...``, GDS ``dce3ab93...``,
synthesis netlist ``6aae0a5d...``). It took 2 hours 32 minutes; ``drc`` ended last at 9,060 s, and
the largest process held 15.7 GB. The proofs and GDS comparison of r19 ran beside it for its
first 50 minutes, and the CI lane's layout checks of 2.1 for five minutes of its DRC.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 969 s
   PASS  equiv        6 of 6 items passed, 458 s
   PASS  rtl          7 of 7 items passed, 3951 s
   PASS  routing      6 of 6 items passed, 4355 s
   PASS  gatesim      24 of 24 items passed, 4514 s
   PASS  drc          3 of 3 items passed, 9060 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kpd_irq_fix: 30 passed; not applicable: rebuilt, levels, faults, record

All 30 checks passed: lock, design, size, placement, structure, antenna, crossings, bench,
equiv, parasitics, electrical, corners, slack, grid, coverage, exceptions, constrained, clocks,
sdc, frozen, macros, rtl, lvs, power, gatesim, routing, ir, mutants, drc (main and extra rules,
862 KLayout rules) and goals. The 18 figures are the ``kpd_irq_fix`` rows of
``runs/signoff.csv`` (commit 58d5d5c), which the ``--release`` run's ``record`` check will
compare with.

What the checks say of the change
=================================

- ``frozen``: ``base_layers``, ports, pins, pin order and outline unchanged against 2.0's DEF.
- ``equiv``: 16,796 of 16,796 registers' next states, clocks and resets proved equal to the
  synthesis netlist of 2.1, with the two wait flops.
- ``rtl``: 14,165 of 16,796 registers proved equal to the patched copy (2.0: 14,166 of 16,794),
  the rest resting on 64 random runs of 20,000 cycles with 0 differences.
- ``bench`` and ``gatesim``: the locked testbench passes unchanged on the patched copy and on the
  synthesis and layout netlists of 2.1, from three random starts and from all ones.
- ``clocks``: clock skew 0.206 ns, port skew 0.118 ns, clock slew 62.7 ps, the largest now at
  ``spare_c045_g00/CLK``, the farthest sink of its leaf (2.0: 0.206 ns, 0.118 ns, 61.3 ps).
- ``coverage`` of the patched copy: 99.8% of lines and 99.4% of branches; ``mutants`` 100% of all
  and of control.

Figures beside 2.0
==================

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (r17, r18)
     - 2.1 (r20)
   * - Power on the workload
     - 216.22 mW
     - 216.21 mW
   * - Setup, func, slow
     - +0.674 ns
     - +0.674 ns
   * - Hold, func, fast
     - +0.048 ns
     - +0.048 ns
   * - Hold, func, slow
     - +0.221 ns
     - +0.221 ns
   * - Setup and hold, shift, slow
     - +6.103 ns, +0.226 ns
     - +6.102 ns, +0.226 ns
   * - Cell area, wire length
     - 2,293,567 um2, 7,269,259 um
     - 2,293,567 um2, 7,270,981 um (+1,722 um)
   * - ``pclk`` insertion, slow / fast (mean of the registers)
     - 1.678 / 0.762 ns, 443 registers
     - 1.679 / 0.762 ns, 445 registers
   * - Static IR drop, VDD / VSS
     - 0.224% / 0.142%
     - 0.224% / 0.142%

Worst paths by group, from ``scripts/timing_summary.py paths`` on this run and on r18's ``kpd_gated``
(the full lists are in ``build/signoff/*.paths.txt``). Every group's worst path is the same path
in both; where the slack moved, it moved by 1 or 2 ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - 2.0
     - 2.1
   * - setup, register to register
     - ``u_row_hist.column_pairs[12]`` to ``u_vfilt.product_pairs[1][19]`` (lane 0)
     - +0.674
     - +0.674
   * - setup, macro read to register
     - band store ``A_DOUT[9]`` to ``u_merge.g_slot[1].entry[9]``
     - +0.877
     - +0.877
   * - setup, register to macro input
     - ``u_dog.write_enable`` to ``u_hist0`` ``B_MEN`` (lane 0)
     - +0.768
     - +0.768
   * - setup, input port to register
     - ``kp_tready`` to ``u_egress.frame_sent``
     - +1.536
     - +1.536
   * - setup, clock crossing (max delay)
     - ``shadow_kernel[1]`` to ``stage_kernel[1]``
     - +6.103
     - +6.102
   * - setup, reset recovery
     - ``u_core_reset_sync.second_stage`` to an ``u_hfilt`` coefficient
     - +1.254
     - +1.254
   * - hold, register to register
     - ``u_ingress.fifo_data[2][33]`` to ``u_tile_sched.current_word[31]`` (scan hop)
     - +0.048
     - +0.048
   * - hold, register to macro input
     - ``u_ingress.fifo_data[0][15]`` to tile buffer 1 ``A_DIN[15]``
     - +0.082
     - +0.082
   * - hold, register to output port
     - ``apb_prdata[28]``
     - +0.147
     - +0.147
   * - hold, reset removal
     - ``presetn`` to ``u_apb_reset_sync.first_stage``
     - +0.117
     - +0.118

The nets that the change made or rewired, from the stage's own extraction (r19,
``fix.nets.tsv``, worst over the slow and fast corners): the twelve new nets have +21.35 to
+23.15 ns of setup and +0.194 to +0.428 ns of hold slack, the rewired nets of 2.0 at least
+17.49 ns and +0.185 ns. None of them is on a group's worst path above.

Not in this run: the ``--release`` bars, which ``make signoff`` applies; density, which the
sign-off does not check. ``rtl`` rests partly on random cycles, as for every release.
