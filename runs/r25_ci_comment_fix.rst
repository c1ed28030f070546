==========================================================================
r25: CI dry run after the comment fix in kpd_cfg_cdc.sv (commit 554d5f9)
==========================================================================

Commit bb4c60a changes the text of two comment lines in the header of ``rtl/kpd_cfg_cdc.sv``,
and keeps every line of the file where it was. No logic changes, but synthesis reads the file,
and any view that it feeds has to rebuild exactly as released. The CI dry run on a clean clone of
554d5f9 (with ``.ci/run``, an empty ``HOME``, alone on the machine) rebuilt every layout from
the committed files and compared the view sets with the released hashes:

.. code-block:: text

   PASS .../build/flow/views: 12 of 12 views equal the reference .../runs/r10_views_kpd.tsv
   PASS .../build/eco/views: 12 of 12 views equal the reference .../runs/r10_views_kpd_eco.tsv
   PASS .../build/spares/views: 13 of 13 views equal the reference .../runs/r13_views_kpd_spares.tsv
   PASS .../build/gated/views: 13 of 13 views equal the reference .../runs/r18_views_kpd_gated.tsv
   PASS .../build/irq_fix/views: 14 of 14 views equal the reference .../runs/r23_views_kpd_irq_fix.tsv
   CI took 2434 s
   90 passed, 0 failed

The comment fix therefore stays. The run took 40 min 44 s of wall time, and its clone grew to
25 GB. No sign-off ran in it, and none was needed for a change that leaves every view equal.
