=======================================
r21: CI dry run with release 2.1's lane
=======================================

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
