==================================================
r10: release 1.0, both sign-offs with ``--release``
==================================================

``make signoff`` ran on a clean clone of commit 37423d6, with ``build/`` empty. It rebuilt the
frozen block from the RTL to the GDS and its views, then the updated kit, the ECO, its GDS and
its views. It then ran both whole sign-offs with ``--release``, one after the other, and every
own check of both:

* ``signoff run signoff/kpd.toml -D layout=build/flow -j 8 --release --out build/signoff/kpd``
* ``signoff run signoff/kpd_eco.toml -D eco=build/eco -D layout=build/flow -j 8 --release --out
  build/signoff/kpd_eco``

The whole target took 69 minutes: 3 minutes for the flow to the routed database, 3 for the
views, the ECO and its views, 30 for each sign-off run, and 3 for the own checks and the timing
summaries. The make target ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS kpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kpd_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports say ``"release": true``. A release of over 10,000 cells leaves out the kit's extra
DRC rules, as both runs note. The extra rules passed with 0 markers on the same two layouts in
r08 and r09, which were not release runs. Every figure of both reports equals r08's and r09's in
turn, apart from the RTL simulation's run time. So the flow and the ECO rebuilt the same
databases from committed files, and the ``record`` check passed 20 of 20 on both.

.. code-block:: text

   kpd                                          kpd_eco
   PASS  goals        2 of 2 items passed       PASS  frozen       6 of 6 items passed
   PASS  record       20 of 20 items passed     PASS  goals        6 of 6 items passed
   PASS  drc          3 of 3 items passed       PASS  record       20 of 20 items passed
         note: the kit's extra rules were not run: this is a release of over 10,000 cells

The own checks after the runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen block
     - ECO
   * - floorplan, utilization
     - pass, 61.9%
     - same outline
   * - hold share
     - pass, 0.39% (1,213 buffers)
     - pass, 0.47% (1,214 buffers)
   * - views read back
     - pass, 0 checks failed
     - pass, 0 checks failed, wire capacitance 1.1255 times the frozen set's
   * - four-state reset check
     - pass
     - (RTL unchanged)
   * - scan shift
     - pass, 16 chains, 16,794 flops
     - pass, 16 chains, 16,794 flops
   * - equivalence with the RTL
     - equivalent, 19 s
     - equivalent, 21 s
   * - updated kit copy, banned cells, macros
     -
     - pass, pass (none of 8 among 432,643 instances), pass (14 as frozen)

The worst paths by group and the clock insertion delays are in ``build/signoff/kpd.paths.txt``,
``kpd.insertion.txt`` and the ECO's files beside them. They equal the tables of r09 and of
``doc/integration.rst``.

Not checked by either run: metal density (filler cells, no metal fill), the inside of the kit's
SRAM macros, and about 2,620 of 54,752 compare points of the ``rtl`` check, which rest on 20,000
random cycles. The sign-off has no banned-cell check, so ``check_eco_cells`` stands in.

An earlier start of the same target on commit 77a48c0 built both databases and views and passed
every own check, but both sign-off runs failed at once, because the target logged into
``build/signoff/`` before anything had made that folder in a clean build. Commit 37423d6 makes
it first.
