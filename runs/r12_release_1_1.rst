==========================================================
r12: release 1.1, three sign-offs with ``--release``
==========================================================

``make signoff`` ran on a clean clone of commit 433168b, with ``build/`` empty. It rebuilt the
frozen block from the RTL, the updated kit, the ECO, release 1.1 and the metal-only trial on a
copy of 1.1, and the three sets of views. It then ran the three whole sign-offs with
``--release``, one after the other, the trial's ``--only`` run, and every own check. The target
took 7,639 seconds (127 minutes) and ended with exit status 0: 8 minutes for the layouts and
views, 28 for the frozen block's sign-off, 34 for the ECO's, 34 for 1.1's, 19 for the trial's
run and 5 for the own checks. The release run r10 of two sign-offs took 69 minutes.

.. code-block:: text

   SIGNOFF PASS kpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kpd_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kpd_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL kpd_spares_trial (not signed off): 5 passed; not run: lock, design, ...

All three reports say ``"release": true``, and each run's ``record`` check passed 20 of 20
against ``runs/signoff.csv``. As a release of over 10,000 cells, 1.1's DRC left out the kit's
extra rules, which passed in r11. The 1.1 database and the trial's are byte for byte those of
r11 (DEF SHA-256 ``39ffd636...`` and ``cdaee630...``).

Release 1.0 unchanged
=====================

``make check_release_1_0`` compared both 1.0 view sets with the hashes of r10
(``runs/r10_views_kpd.tsv``, ``runs/r10_views_kpd_eco.tsv``):

.. code-block:: text

   PASS build/flow/views: 12 of 12 views equal the reference runs/r10_views_kpd.tsv
   PASS build/eco/views: 12 of 12 views equal the reference runs/r10_views_kpd_eco.tsv

Every view but the GDS is equal byte for byte. A GDS carries its write time in its headers, so
its raw hash differs from build to build, and it is compared with those dates set to zero. The
figures of ``kpd`` and ``kpd_eco`` equal r10's: setup +0.542 and +0.555 ns, hold +0.052 and
+0.063 ns, power 248.0 and 252.2 mW, cell area 2,298,213 and 2,353,876 um2.

Release 1.1
===========

The figures of ``kpd_spares`` equal r11's: setup +0.555 ns, hold +0.063 ns, power 253.1 mW, cell
area 2,381,318 um2, clock skew 0.845 ns, and its four goals passed.

The metal-only trial (``make metal_fix``) took 17 seconds. ``signoff run
signoff/kpd_spares_trial.toml --only frozen,routing,antenna,slack,equiv`` passed all five:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``frozen``
     - ``base_layers``, ports, pins, pin order and outline unchanged; 0 cells added, removed,
       resized or moved; 15 nets rerouted
   * - ``routing``
     - 0 violations (1,117 s)
   * - ``antenna``
     - pass
   * - ``slack``
     - setup +0.555 ns, hold +0.063 ns, as 1.1
   * - ``equiv``
     - pass

``make metal_fix_compare``: 6 nets added, 15 with other pins and other wiring, the changed
pieces on Metal1 to Metal5 and Via1 to Via4. The stage's own timing was +0.492 ns setup and
+0.062 ns hold before and after the change.

The own checks after the runs, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_spares``
     - every item (mix, reach 146.8 um, decap, ties, outputs, scan, banned, match)
   * - ``check_views_spares``
     - pass, capacitance 1.0094 times the ECO set's at every corner
   * - ``spares_scan``, ``scan``, ``eco_scan``
     - 16 chains, 16,794 flops each
   * - ``equiv``, ``eco_equiv``
     - EQUIVALENT
   * - the frozen block's and the ECO's other checks
     - as in r10

Not in this run: the bad inputs of the own checks, which CI runs. ``make signoff`` runs no
equivalence check of its own on 1.1's netlist, which the sign-off's ``equiv`` and ``rtl`` cover.

CI dry runs
===========

A dry run of ``.ci/run`` on a clean clone of commit b77745b, with an empty HOME, ran while old
build folders held most of the disk. It printed ``46 passed, 3 failed``: both sign-off layout
runs stopped with ``OSError: [Errno 28] No space left on device``, and so did the equivalence step
after them. With the old folders removed, a dry run on a clean clone of commit d05b33b printed
``49 passed, 0 failed`` in 3,158 seconds (53 minutes). Its layout runs took 630 s (frozen block)
and 1,172 s (1.1), side by side.
