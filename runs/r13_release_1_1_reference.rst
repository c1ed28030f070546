=====================================================
r13: release 1.1 rebuilt as a reference for its views
=====================================================

Until now ``runs/`` held the view hashes of r10 only, so nothing showed that 1.1 rebuilds
unchanged. r13 is a fresh checkout of commit e4faf85 on a machine with an empty build folder,
on which the stages of ``make signoff`` ran up to set 1.1 (``synth`` to ``views_spares``). It
took 13.5 minutes.

.. code-block:: text

   39ffd636fa9a9f09bb51507e1bdf23bf7017ed11fe3a4792e3d120e99ce3c9e5  build/spares/results/final/kpd.def
   PASS build/eco/views: 12 of 12 views equal the reference runs/r10_views_kpd_eco.tsv
   PASS build/flow/views: 12 of 12 views equal the reference runs/r10_views_kpd.tsv

The DEF of 1.1 hashes as in r12. ``scripts/compare_views.py --write`` then wrote the hashes of
the 13 views of set 1.1 (the GDS without its write dates) to ``runs/r13_views_kpd_spares.tsv``,
and ``make check_release_1_1`` compares a rebuilt set with them. ``make
test_check_release_1_1`` adds one line to a copy of the spare list, and the check fails on it
(12 of 13 views equal). Whether r12's own views hashed the same is not known, since r12 kept no
hashes; the next rebuild (CI or ``make signoff``) is the first comparison.
