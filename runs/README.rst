====
Runs
====

RTL freeze
==========

The RTL is frozen as it stands in commit 51001b8, the last commit that changed ``rtl/``. Runs
r05 and later were made on that RTL. Release 1.0 is run r10, on commit 37423d6, and release 1.1 run r12, on commit 433168b. Release 2.0 is run r18, on commit f187bff. After the freeze
an RTL change needs a reason from a report, a review or a failing test.

Table
=====

One row per run that decided something, newest last. Timing is setup at the slow corner in
``func`` with 5% OCV and 0.25 ns uncertainty. Before the clock tree the clocks are ideal and the
macro clock pins carry the planned -0.8 ns early latency. Hold is the worst hold slack at the
same corner. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 10 10 10 10 8 10

   * - Run
     - What changed
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - r01
     - first synthesis, LANES 2 and 1
     - synthesis
     - +0.20 (estimate)
     -
     -
     -
     -
     - 1.822
   * - r02
     - first placement, no channel guard
     - placement
     - -2.7
     -
     -
     -
     -
     -
   * - r03
     - guard around the tile buffers
     - placement
     - -1.47
     -
     -
     -
     -
     -
   * - r04
     - channel guards at the outer rows only
     - placement
     - -0.259
     - -0.265
     - +0.249
     -
     -
     -
   * - r05
     - scan chains, clock trees with the early macro branch, routing
     - GDS
     - +0.698
     - 0.000
     - +0.108 (fast +0.060)
     - 0 after detailed route
     - 0
     - 2.298
   * - r06
     - first whole sign-off run (not finished)
     - sign-off, in part
     - pass (slack 42 of 42)
     -
     - pass
     -
     - routing pass
     -
   * - r07
     - whole sign-off run on the r05 layout
     - sign-off, whole (FAIL: crossings not listed)
     - +0.542
     - 0.000
     - +0.182 (fast +0.052)
     - 0 after detailed route
     - 0 (sign-off drc)
     - 2.298
   * - r08
     - clean rebuild by ``make signoff``, crossings listed, bench with the new tests
     - SIGNOFF PASS
     - +0.542
     - 0.000
     - +0.182 (fast +0.052)
     - 0 after detailed route
     - 0 (sign-off drc)
     - 2.298

   * - r09
     - ECO of the late kit update on the r08 database, whole sign-off of the ECO
     - SIGNOFF PASS (``kpd_eco``)
     - +0.555 (updated kit)
     - 0.000
     - +0.209 (fast +0.063)
     - 0 after detailed route
     - 0 (sign-off drc)
     - 2.354

   * - r10
     - release 1.0: ``make signoff`` on a clean clone, both sign-offs with ``--release``
     - SIGNOFF PASS (``kpd`` and ``kpd_eco``)
     - +0.542, ECO +0.555
     - 0.000
     - +0.182 (fast +0.052), ECO +0.209 (fast +0.063)
     - 0 after detailed route
     - 0 (sign-off drc, main rules)
     - 2.298, ECO 2.354

   * - r11
     - release 1.1: spare clusters and decap on the r10 ECO database, whole sign-off without
       ``--release``
     - SIGNOFF PASS (``kpd_spares``)
     - +0.555 (updated kit)
     - 0.000
     - +0.210 (fast +0.063)
     - 0 after detailed route
     - 0 (sign-off drc, main and extra rules)
     - 2.381

   * - r12
     - release 1.1: ``make signoff`` on a clean clone, three sign-offs with ``--release`` and the
       metal-only trial
     - SIGNOFF PASS (``kpd``, ``kpd_eco``, ``kpd_spares``)
     - +0.542, ECO +0.555, 1.1 +0.555
     - 0.000
     - +0.182 (fast +0.052), ECO and 1.1 +0.209 (fast +0.063)
     - 0 after detailed route
     - 0 (sign-off drc, main rules)
     - 2.298, ECO 2.354, 1.1 2.381

   * - r13
     - 1.1 rebuilt from a fresh checkout of e4faf85, its view hashes kept as the reference of
       ``make check_release_1_1``
     - views
     - as r12
     -
     -
     -
     -
     - 2.381
   * - r14
     - release 2.0 trials: clock gates from synthesis, 1.1's die, spares after the first
       detailed placement, each spare flop on a leaf of registers; power 217.1 mW on the
       first layout
     - GDS, sign-off ``--only`` runs
     - +0.545 (first layout)
     - 0.000
     - +0.045 (fast)
     - 0 after detailed route
     -
     - 2.29
   * - r15
     - release 2.0: whole sign-off without ``--release``, extra DRC rules
     - SIGNOFF FAIL on ``record`` alone (no rows yet), 30 passed
     - +0.674
     - 0.000
     - +0.221 (fast +0.048)
     - 0 after detailed route
     - 0 (main and extra rules)
     - 2.294
   * - r16
     - CI in five lanes; dry run on a clean clone of eced80c
     - 66 passed, 0 failed in 36 minutes
     - (not timed)
     -
     -
     -
     -
     -
   * - r17
     - release 2.0: whole sign-off with ``--record``, extra DRC rules, same layout as r15
     - SIGNOFF PASS, 30 passed
     - +0.674
     - 0.000
     - +0.221 (fast +0.048)
     - 0 after detailed route
     - 0 (main and extra rules)
     - 2.294
   * - r18
     - release 2.0: ``make signoff`` on a clean clone of f187bff, four sign-offs with ``--release``
     - SIGNOFF PASS for all four (2.0: 31 passed), every own check
     - +0.674
     - 0.000
     - +0.221 (fast +0.048)
     - 0 after detailed route
     - 0 (main rules)
     - 2.294
   * - r19
     - release 2.1: metal-only stage on the 2.0 database (ten spares, 33 nets rerouted), its
       checks and equivalence; ``kpd`` sign-off timed beside it
     - stage 36 s, 0 violations; equivalent in three steps; ``kpd`` SIGNOFF PASS in 55.6 min
     - +0.587 (stage)
     - 0.000
     - +0.222 (fast +0.045, stage)
     - 0 after detailed route
     - 
     - 2.294
   * - r20
     - release 2.1: whole sign-off with ``--record``, extra DRC rules
     - SIGNOFF PASS, 30 passed
     - +0.674
     - 0.000
     - +0.221 (fast +0.048)
     - 0 after detailed route
     - 0 (main and extra rules)
     - 2.294
   * - r21
     - CI dry run on a clean clone of c2c3d85, with 2.1's lane
     - 86 passed, 0 failed in 41 minutes
     - (not timed)
     -
     -
     -
     -
     -
   * - r22
     - CI at the landing of fec15e8 (24 GB free, the clone needs about 25)
     - 85 passed, 1 failed: no space left on the disk
     -
     -
     -
     -
     -
     -
   * - r23
     - release run of 2.1: ``make signoff`` on a clean clone of fec15e8; ``kpd`` and ``kpd_eco`` pass with ``--release``, 2.1's sign-off fails (its RTL copy and synthesis netlist not built)
     - ``make signoff``, exit 2 in 4 h 34 min
     - +0.674
     -
     - +0.048
     -
     - 0
     - 2.294
   * - r24
     - release 2.1: ``signoff run --release`` on r23's database after the fix
     - SIGNOFF PASS, 31 passed, 77 min
     - +0.674
     -
     - +0.048
     -
     - 0
     - 2.294
   * - r25
     - CI dry run on a clean clone of 554d5f9, after the comment fix in ``kpd_cfg_cdc.sv``
     - 90 passed, 0 failed in 41 minutes; the views of 1.0, the ECO, 1.1, 2.0 and 2.1 equal their released hashes
     -
     -
     -
     -
     -
     -

Records: ``r01_first_synthesis.rst``, ``r02_r04_first_placements.rst``, ``r05_first_route.rst``, ``r06_first_whole_signoff.rst``, ``r07_whole_signoff.rst``, ``r08_signoff_pass.rst``, ``r09_eco_kit_update.rst``, ``r10_release.rst``, ``r11_spares_decap.rst``, ``r12_release_1_1.rst``, ``r13_release_1_1_reference.rst``, ``r14_gated_trials.rst``, ``r15_gated_signoff.rst``, ``r16_ci_lanes.rst``, ``r17_gated_signoff_pass.rst``, ``r18_release_2_0.rst``, ``r19_irq_fix_stage.rst``, ``r20_irq_fix_signoff_pass.rst``, ``r21_ci_2_1.rst``, ``r22_ci_disk.rst``, ``r23_release_run_2_1.rst``, ``r24_irq_fix_release_signoff.rst``, ``r25_ci_comment_fix.rst``.
``r10_views_kpd.tsv`` and ``r10_views_kpd_eco.tsv`` hold the hashes of r10's two view sets,
written by ``scripts/compare_views.py``, which ``make check_release_1_0`` compares later builds
with, ``r13_views_kpd_spares.tsv`` those of set 1.1 for ``make check_release_1_1``, and
``r18_views_kpd_gated.tsv`` those of set 2.0, from the release run r18, for ``make
check_release_2_0``, and ``r23_views_kpd_irq_fix.tsv`` those of set 2.1, from r23, for ``make
check_release_2_1``.

``signoff.csv`` is written by ``signoff run signoff/kpd.toml --record`` (rows ``kpd``, r07) and
``signoff run signoff/kpd_eco.toml --record`` (rows ``kpd_eco``, from the ECO database of r09),
``signoff run signoff/kpd_spares.toml --record`` (rows ``kpd_spares``, r11),
``signoff run signoff/kpd_gated.toml --record`` (rows ``kpd_gated``, r17) and
``signoff run signoff/kpd_irq_fix.toml --record`` (rows ``kpd_irq_fix``, r20), and holds the main figures that the sign-off's ``record`` check compares later runs with.
