=====================================================================
r24: release 2.1, sign-off with ``--release`` on r23's database: PASS
=====================================================================

On the clone of r23, after pulling commits 71d86a3 and a75dd26 (the fixes that r23 calls for),
``make -k irq_fix_signoff_run power_groups test_power_groups timing_summary
POWER_RUN=build/signoff/kpd_irq_fix TIMING_SUMMARY_RUNS=build/signoff/kpd_irq_fix`` ran with an
empty HOME and the machine to itself, from 08:42 to 09:58. The own checks of r23 had already
built the patched RTL copy and 2.1's synthesis netlist (``6aae0a5d...``, as r19), so make rebuilt
nothing, and the sign-off read r23's layouts: 2.1's DEF ``0a6484aa...``, 2.0's ``0b595b28...``
and the ECO's ``2189fb71...``. That is ``signoff run signoff/kpd_irq_fix.toml --release -j 8``.
It took 1 hour 17 minutes (largest process 15.4 GB), and every target ended with status 0.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 843 s
   PASS  frozen       5 of 5 items passed, 948 s
   PASS  clocks       16 of 16 items passed, 1644 s
   PASS  lvs          12 of 12 items passed, 3005 s
   PASS  drc          3 of 3 items passed, 3444 s
   PASS  rtl          7 of 7 items passed, 3817 s
   PASS  routing      6 of 6 items passed, 4546 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kpd_irq_fix: 31 passed; not applicable: rebuilt, levels, faults

The 31 are lock, design, size, structure, placement, bench, grid, equiv, antenna, crossings,
parasitics, electrical, coverage, corners, slack, frozen, macros, exceptions, constrained,
clocks, sdc, power, lvs, gatesim, drc, ir, mutants, rtl, routing, goals and record. The report
says ``"release": true``. ``record`` compared 20 items with the ``kpd_irq_fix`` rows that r20
wrote to ``runs/signoff.csv``, and every one was equal. As a release of over 10,000 cells, the
DRC left out the kit's extra rules, which passed in r20.

The figures are r20's: power 216.21 mW, setup +0.674 ns, hold +0.048 ns (``hold_slack_ns``),
cell area 2.2936e6 um2 and wire length 7.271e6 um in the report's figure line.

``make power_groups`` on this run gave 216.2 mW: flip-flops 80.5, macros 74.3, clock tree 30.1,
other logic 29.0 and clock gates 2.2 mW, as 2.0 in r18. ``make test_power_groups`` stopped on the
activity table cut short, as it must. ``make timing_summary`` gave the worst paths and insertion
delays of r20 (``pclk`` at the registers 1.679 / 0.762 ns mean, slow / fast, 445 registers).

What this run is not
====================

It is not a whole ``make signoff``: the layouts, the other two sign-offs and the own checks came
from r23, on commit fec15e8, whose ``make signoff`` failed. ``make signoff`` must run again, whole,
on a commit with the fixes, before 2.1 is released; until then 2.0 stays the release.
