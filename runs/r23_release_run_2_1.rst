=======================================================================
r23: release run of 2.1 (make signoff on fec15e8): 2.1's sign-off FAIL
=======================================================================

``make signoff`` ran on a clean clone of commit fec15e8, with ``build/`` empty, an empty HOME and
the machine to itself, from 04:07 to 08:40. It rebuilt the frozen block from the RTL, the
updated kit, the ECO, release 1.1, the metal-only trial, release 2.0 and release 2.1, with their
view sets, ran the three sign-offs with ``--release`` one after the other, then every own check.
It took 4 hours 34 minutes (``/usr/bin/time``: 4:33:36, largest process 16.0 GB) and ended with
exit status 2: two targets failed.

.. code-block:: text

   SIGNOFF PASS kpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kpd_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL kpd_irq_fix (not signed off): 18 passed; failed: design, bench, coverage, mutants,
     gatesim, size, equiv, rtl, macros, power, ir, goals, record; not applicable: rebuilt, levels, faults

Cause
=====

``signoff/kpd_irq_fix.toml`` reads ``design_irq_fix.json``, which names the patched RTL copy
(``build/irq_fix/rtl/``) and 2.1's synthesis netlist (``build/irq_fix/results/synth/kpd.v``).
``make signoff`` built neither before the sign-off: its stage list did not name ``irq_fix_rtl``
and ``irq_fix_synth``, and ``irq_fix_signoff_run`` did not depend on them. The sign-off said so
plainly (``design``: "21 named files do not exist: build/irq_fix/rtl/kpd_sync.sv, ...";
``size``, ``equiv``: "files.synth: there is no file build/irq_fix/results/synth/kpd.v") and the
checks that read them ended in ERROR. The whole run r20 had passed because the working folder
held both files, and CI's layout step of 2.1 because it ran after the equivalence step had made
them: by the timing of its lanes, not by a dependency. The checks of the
layout itself passed: ``frozen`` against 2.0 (1,043 s), ``slack``, ``clocks``, ``lvs`` (3,006 s),
``drc`` (3,053 s), ``routing`` (4,390 s), ``antenna``, ``crossings`` and the rest of the 18.

The second failure follows from the first: ``make test_power_groups`` cuts the activity table of
the 2.1 sign-off short, and there was none. ``make power_groups`` printed ``ERROR [Errno 2] No
such file or directory: 'build/signoff/kpd_irq_fix/activity/activity.tcl'`` and yet passed,
because its recipe piped the script into ``tee``, which hid the exit status; so did the mask
comparison's.

Fixes (commits 71d86a3 and a75dd26): ``irq_fix_signoff_run`` and ``irq_fix_layout`` depend on
the patched copy and the synthesis netlist, and ``make signoff`` builds them among its stages;
the power table and the mask comparison keep their script's exit status. On this clone's failed
run, ``make power_groups POWER_RUN=build/signoff/kpd_irq_fix`` now fails (status 2) with the
same ERROR line. The 2.1 sign-off with ``--release`` then ran again on this clone's database
(r24).

Times
=====

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Time
     - Ended
   * - Layouts and the six view sets
     - 28 min
     - 04:35
   * - ``kpd`` (frozen block)
     - 68 min
     - 05:43
   * - ``kpd_eco``
     - 71 min
     - 06:54
   * - ``kpd_irq_fix`` (2.1; 11 checks in ERROR at once)
     - about 87 min
     - 08:21
   * - own checks, timing summary, power by group
     - 19 min
     - 08:40

``kpd`` and ``kpd_eco`` ran longer than in r18 (53 and 62 minutes) with the same checks passing.
The longest checks, against r18: ``kpd`` ``drc`` 4,047 s (3,124), ``rtl`` 3,228 s (2,517),
``lvs`` 2,972 s (2,513); ``kpd_eco`` ``lvs`` 4,257 s (3,701), ``rtl`` 3,561 s (3,420). Inputs
and configurations were those of r18 for both, so the slower pace lies in the sign-off command
and the machine, as r21 found.

What held
=========

- Every layout rebuilt to the DEF of its earlier runs (SHA-256 of ``results/final/kpd.def``):
  the frozen block ``88262217...``, the ECO ``2189fb71...``, 1.1 ``39ffd636...``, the trial
  ``cdaee630...``, 2.0 ``0b595b28...`` and 2.1 ``0a6484aa...`` (r19). 2.1's synthesis netlist,
  which the own checks built afterwards, hashes ``6aae0a5d...`` as in r19.
- Both ``--release`` runs that passed have ``"release": true`` in their reports, and their
  ``record`` checks passed, 20 of 20 items each.
- The own checks, all of which ran (``make -k``), passed except ``test_power_groups`` (above):
  the views of 1.0 (12 and 12 of 12), 1.1 (13 of 13) and 2.0 (13 of 13) equal their released
  hashes; the trial's DEF hashes as in r12 and r18; scan on every layout (16 chains, 16,794 flops;
  2.1: 16,796, chain 15 of 445); equivalence of every layout, 2.1's in three steps; the abstract
  of 2.1 equal to 2.0's; only Metal2 to Metal5 and Via1 to Via4 differ from 2.0's GDS (704 s);
  the directed groups, 311 checks on the patched copy and 232 on the 2.1 layout netlist.
- The 14 views of set 2.1 that this run wrote equal those of the working build of r19 and r20.
  ``scripts/compare_views.py --write`` wrote their hashes to ``runs/r23_views_kpd_irq_fix.tsv``,
  which ``make check_release_2_1`` compares a rebuilt set with.

Not in this run: the bad inputs of the own checks (CI runs them) and the kit's extra DRC rules,
which a release of over 10,000 cells leaves out (they passed in r20).
