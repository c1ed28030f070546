===================================================================
r17: release 2.0, whole sign-off with ``--record``: SIGNOFF PASS
===================================================================

``make gated_signoff_run SIGNOFF_RELEASE=--record GATED_SIGNOFF_OUT=build/signoff/kpd_gated-r17``,
that is ``signoff run signoff/kpd_gated.toml --record -j 8`` without ``--release``, with the
kit's extra DRC rules, on the layout of r15 (DEF SHA-256 0b595b28..., which the CI dry runs of
5c3b2d2 and eced80c rebuilt from committed files with the same hash). It had the machine to
itself and took 2 hours 18 minutes (the last check, ``drc``, ended at 8,295 s; its first deck of
extra rules alone ran 110 minutes). Memory in use peaked at 38.8 GB.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed, 4242 s
   PASS  drc          3 of 3 items passed, 8295 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kpd_gated: 30 passed; not applicable: rebuilt, levels, faults, record

All 30 checks passed: lock, design, size, placement, structure, antenna, crossings, bench,
equiv, parasitics, electrical, corners, slack, grid, coverage, exceptions, constrained,
clocks, sdc, frozen, macros, rtl, lvs, power, gatesim, routing, ir, mutants, drc (main and extra
rules) and goals. The figures equal r15's: power 216.22 mW, setup +0.674 ns, hold +0.048 ns,
cell area 2.2936 mm2, wire length 7.27 m, 109,852 synthesis cells. The 18 figures are the
``kpd_gated`` rows of ``runs/signoff.csv`` (commit c3a12c8), which later runs' ``record`` check
compares with. As in r15, ``drc`` did not check density and ``rtl`` rests partly on random
cycles.

This is the whole run with the extra DRC rules that release 2.0 needs. The other half, the
``--release`` run inside ``make signoff`` on a clean clone, has not been done (below).

Runs that did not finish
========================

- A first start of the same run at 08:28 shared the machine with ``make signoff`` on a clean
  clone of eced80c. At 09:25, with the whole run in its DRC decks and ``make signoff`` in the
  frozen block's sign-off, memory in use reached 47.6 GB of 48.3 and the kernel killed the
  whole run's main process (13.5 GB). ``make signoff`` was then stopped too, in its first
  sign-off, and the whole run started again alone. One sign-off's own process holds 11 to 13 GB,
  and its DRC decks up to 7 GB each, so two sign-offs must not overlap on this machine.
- So ``make signoff`` with the four ``--release`` runs has not been run on a clean clone with
  2.0. Alone it should take about four and a half hours (stages about 45 minutes, 1.0, the ECO
  and 1.1 about 35 minutes each, 2.0 about 90, most of that its ``routing`` check).
