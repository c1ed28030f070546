==================================================================
r21: CI dry run with release 2.1's lane, and sign-off time at -j 14
==================================================================

CI dry run
==========

``.ci/run`` on a clean clone of commit c2c3d85 in ``/var/cache/kpd-ci/main``, with an empty HOME
and the machine to itself:

.. code-block:: text

   CI took 2475 s
   86 passed, 0 failed
   real    41m21.742s

Memory in use peaked at 27.3 GB (sampled every minute). The steps of 2.1, in seconds:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``irq_fix`` (stage, GDS, routing comparison)
     - 192
   * - ``irq_fix_drivers_bad``
     - 10
   * - ``irq_fix_equiv`` (new synthesis and the three proofs)
     - 309
   * - ``irq_fix_equiv_bad`` (2.0's layout netlist in the third step)
     - 364
   * - ``irq_fix_scan``, ``irq_fix_directed_netlist``
     - 17, 23
   * - ``irq_fix_masks``, ``irq_fix_masks_bad``
     - 909, 973
   * - ``irq_fix_views``, ``irq_fix_views_bad``
     - 224, 101
   * - ``irq_fix_abstract``, ``irq_fix_abstract_bad``
     - 4, 8
   * - ``directed_irq_fix``, ``test_directed_irq_fix``
     - 11, 35
   * - ``irq_fix_layout`` (``frozen``, ``slack``, ``crossings``, ``structure``, ``equiv``)
     - 350

The two steps of ``make check_release_2_0`` and its bad input, added after the last dry run, passed
too. The frozen block's layout checks still decide the time (1,558 s), with ``function`` at 963 s.
The layouts rebuilt with the DEF hashes of before: the frozen block ``88262217...``, 1.1
``39ffd636...``, 2.0 ``0b595b28...`` and 2.1 ``0a6484aa...`` (r19, r20).

Left out of CI: the second step's bad input of the equivalence (``make
test_irq_fix_equiv_joined``, 19 minutes, r19), the straight proof that stays undecided (``make
irq_fix_equiv_synth``), and 2.1's whole sign-off, which ``make signoff`` runs.

Sign-off time at -j 14
======================

After the dry run, ``signoff run signoff/kpd.toml --release -j 14`` on the frozen block, with the
machine to itself, gave SIGNOFF PASS (30 passed) in 48 minutes 15 s, against 55 minutes 38 s at
``-j 8`` beside other work (r19), 53 minutes in r18 and 28 minutes in r12. The checks that run
many simulations finished far sooner (``gatesim`` at 1,471 s against 2,813 s, ``mutants`` at
1,518 s against 3,035 s), but ``drc`` decides the end either way: the command starts it about 25
minutes into the run (at 1,495 s here) and gives its three KLayout processes 2, 2 and 1 threads
whatever ``-j`` says, and it ran 23 minutes (32 at ``-j 8``). More cores therefore save about 5
minutes a sign-off and do not bring the runs back to r12's time. The inputs did not change since
r12, so the slower runs come from the sign-off command's scheduling, outside the project, and the
release run stays at ``-j 8`` (``SIGNOFF_THREADS``), which r18 held within memory, with a budget
of about 4.5 hours.
