====================================================================
r18: release 2.0, four sign-offs with ``--release`` in make signoff
====================================================================

``make signoff`` ran on a clean clone of commit f187bff, with ``build/`` empty, an empty HOME and
the machine to itself. It rebuilt the frozen block from the RTL, the updated kit, the ECO,
release 1.1, the metal-only trial on a copy of 1.1 and release 2.0, and their four sets of
views. It then ran the four whole sign-offs with ``--release``, one after the other, the
trial's ``--only`` run, and every own check. The target took 5 hours 43 minutes (20,598 s) and ended with exit
status 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Time
     - Ended
   * - Layouts and the four view sets
     - 27 min
     - 15:36
   * - ``kpd`` (frozen block)
     - 53 min
     - 16:29
   * - ``kpd_eco``
     - 62 min
     - 17:31
   * - ``kpd_spares`` (1.1)
     - 66 min
     - 18:37
   * - ``kpd_spares_trial`` (``--only``)
     - 49 min
     - 19:26
   * - ``kpd_gated`` (2.0)
     - 73 min
     - 20:39
   * - own checks, timing summary, power by group
     - 21 min
     - 21:00

The first three sign-offs ran about twice as long as in r12 (28, 34 and 34 minutes), with the
same checks passing; the last to end was ``drc`` (``kpd``), ``lvs`` (``kpd_eco``) and ``ir``
(``kpd_spares``). The cause of the longer times was not looked into.
The largest process held 16.6 GB (``/usr/bin/time``).

.. code-block:: text

   SIGNOFF PASS kpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kpd_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS kpd_spares: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL kpd_spares_trial (not signed off): 5 passed; not run: lock, design, ...
   SIGNOFF PASS kpd_gated: 31 passed; not applicable: rebuilt, levels, faults

All four reports say ``"release": true``, and each run's ``record`` check passed against
``runs/signoff.csv``: 20 of 20 items in each, ``kpd_gated`` included, whose rows r17 wrote. As releases of over 10,000 cells, the four DRC checks left out
the kit's extra rules, which passed in the whole runs r08, r09, r11 and r17.

The layouts rebuilt as before (DEF SHA-256 of ``results/final/kpd.def``): the frozen block
``88262217...``, the ECO ``2189fb71...``, 1.1 ``39ffd636...``, the trial ``cdaee630...`` and 2.0
``0b595b28...``, the DEF of r15 and r17.

Figures
=======

Every figure that the ``record`` check compares equals its row. The main ones:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow
     - Hold, slow / fast
     - Power
     - Cell area
     - Clock skew
   * - ``kpd``
     - +0.542 ns
     - +0.182 / +0.052 ns
     - 247.97 mW
     - 2,298,213 um2
     - 0.195 ns
   * - ``kpd_eco``
     - +0.555 ns
     - +0.209 / +0.063 ns
     - 252.24 mW
     - 2,353,876 um2
     - 0.231 ns
   * - ``kpd_spares``
     - +0.555 ns
     - +0.210 / +0.063 ns
     - 253.07 mW
     - 2,381,318 um2
     - 0.845 ns
   * - ``kpd_gated``
     - +0.674 ns
     - +0.221 / +0.048 ns
     - 216.22 mW
     - 2,293,567 um2
     - 0.206 ns

The trial's ``--only frozen,routing,antenna,slack,equiv`` run passed all five, as in r12
(``routing`` 2,770 s).

Views
=====

The own checks compared the rebuilt view sets with the released hashes:

.. code-block:: text

   PASS build/flow/views: 12 of 12 views equal the reference runs/r10_views_kpd.tsv
   PASS build/eco/views: 12 of 12 views equal the reference runs/r10_views_kpd_eco.tsv
   PASS build/spares/views: 13 of 13 views equal the reference runs/r13_views_kpd_spares.tsv

This is the first ``make signoff`` to compare set 1.1 with r13's reference, and it is equal.

``scripts/compare_views.py --write`` wrote the hashes of the 13 views of set 2.0 from this run
(the GDS without its write dates) to ``runs/r18_views_kpd_gated.tsv``. The views of 2.0 that an
earlier build made in the working folder, from the same DEF, equal them (13 of 13). ``make
check_release_2_0`` compares a rebuilt set with them; it came after f187bff, so this run did not
include it. ``make test_check_release_2_0`` adds one line to a copy of the functional
constraints, and the check fails on it (12 of 13 views equal).

Own checks
==========

Every own check of ``make signoff`` passed (``make -k`` ended with status 0). The lines that
carry figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan``, ``eco_scan``, ``spares_scan``, ``gated_scan``
     - 16 chains, 16,794 flops each; 121 (1.1) and 118 (2.0) spare flops off the chains
   * - ``equiv``, ``eco_equiv``
     - equivalent
   * - ``gated_equiv``
     - equivalent in both steps (the synthesis netlist against the RTL, the layout netlist
       against the synthesis netlist)
   * - ``check_eco_cells``, ``check_gated_cells``
     - none of the 8 banned cells
   * - ``check_hold_share``, ``check_eco_hold_share``, ``check_gated_hold_share``
     - 0.39%, 0.47%, 0.49% of the standard-cell area
   * - ``metal_fix_compare``
     - 6 nets added, 15 with other pins and other wiring, as r12
   * - ``gated_route_trial``
     - 207 pin nets routed, 0 violations
   * - ``test_gated_gate_pins``
     - the hook joined the tied-low pin and stopped on the tied-high (FLW-0915) and open
       (FLW-0914) pins
   * - ``power_groups``
     - 216.2 mW in total: flip-flops 80.5, macros 74.3, clock tree 30.1, other logic 29.0, clock
       gates 2.2 mW
   * - ``check_views``, ``check_views_eco``, ``check_views_spares``, ``check_views_gated``,
       ``check_gated_macros``, ``check_gated_spares``, ``check_gated_spare_clocks`` and the rest
     - pass

Not in this run: the bad inputs of the own checks, which CI runs, and the sign-off's extra DRC
rules (above).
