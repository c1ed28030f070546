=========================================================
r15: release 2.0, whole sign-off without ``--release``
=========================================================

``signoff run signoff/kpd_gated.toml`` without ``--release`` (``make gated_signoff_run
SIGNOFF_RELEASE=``), with the kit's extra DRC rules, on the layout of trial 5 of r14 (commit
52aaaf7, ``build/gated``). It took 2 hours 56 minutes, most of it in DRC (10,347 s, the first
deck of extra rules alone over 100 minutes while the machine also ran CI steps).

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kpd_gated: run once with --record, and commit it
   SIGNOFF FAIL kpd_gated (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every other check passed: lock, design, size, structure, bench, crossings, antenna, placement,
equiv, coverage, grid, electrical, parasitics, corners, frozen, exceptions, constrained, clocks,
sdc, power, lvs, ir, macros, gatesim, routing, mutants, rtl, drc (main and extra rules, 0
markers) and goals. The ``record`` check fails because this configuration had never been run
with ``--record``. So r15 is not a sign-off. The whole run should have been started with
``--record``, as r11 was for 1.1. A run with ``--only
bench,placement,exceptions,slack,power,design,constrained,routing --record`` on the same
layout, which would write the rows of ``kpd_gated``, passed its first six checks and was stopped
before it ended, to give the machine to the CI dry run, so the rows are still missing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r11)
     - 2.0 (r15)
   * - Power on the workload
     - 253.1 mW
     - 216.2 mW (goal at most 225)
   * - Setup, func, slow / typical / fast
     - +0.555 / +2.658 / +3.183 ns
     - +0.674 / +2.607 / +3.196 ns (goal at least +0.25 at slow)
   * - Hold, func, slow / typical / fast
     - +0.210 / +0.129 / +0.063 ns
     - +0.221 / +0.120 / +0.048 ns
   * - Setup in shift, slow
     - +5.984 ns
     - +6.103 ns
   * - Clock skew, port skew, clock slew
     - 0.845 ns, 0.094 ns, 88 ps
     - 0.206 ns, 0.118 ns, 61 ps
   * - Cell area
     - 2,381,318 um2
     - 2,293,567 um2 (goal at most 2,382,000)
   * - Static IR drop
     - 0.15%
     - 0.22%
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0

Power by group, ``make power_groups POWER_RUN=build/signoff/kpd_gated-whole``: flip-flops 80.5 mW
(1.1: 112.7), SRAMs 74.3 (74.3), clock tree 30.1 (37.2), other logic 29.0 (28.4), clock gates 2.2
(0.4). 1,789 registers remain clocked on every cycle with an output that toggles on under 2% of
the cycles (9.0 mW, 1.1: 7,921 and 39.8 mW).

The ``frozen`` check found ports, pins, pin order and outline as in 1.1's DEF. The ``rtl`` check
rests on 20,000 random cycles for 2,627 of its 54,752 points, as for 1.0 (the horizontal
filters' products), and ``drc`` did not check density. The project's own checks on the same
layout: ``check_gated_macros``, ``check_gated_cells``, ``check_gated_hold_share``,
``check_gated_spares``, ``check_gated_spare_clocks``, ``check_views_gated``, ``gated_scan``
(16 chains, 16,794 flops) and ``gated_equiv`` passed (r14).
