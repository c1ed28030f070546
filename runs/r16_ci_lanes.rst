===========================================
r16: CI in lanes, dry run on a clean clone
===========================================

``scripts/ci.sh`` now runs its steps in five lanes side by side (commit eced80c):

- ``function``: the sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
  checks on the RTL (``-j 4``);
- the frozen block's flow through routing and GDS, then the ECO, release 1.1, their own checks
  and views, the hashes of sets 1.0 and 1.1, the 1.1 floorplan picture and the ECO's
  equivalence;
- 1.0's views and own checks, once 1.0 is routed;
- the sign-off's layout checks of the frozen block, routing included, once 1.0 has its GDS;
- the 2.0 flow through routing and GDS, its own checks with their bad inputs, and, once 1.1 is
  built, the checks that compare with 1.1 and the sign-off's layout checks of 2.0.

A step that reads another lane's result waits for that step, and a step whose input failed is
not run and counts as failed. ``CI_CHECKS="..."`` still runs chosen steps one after another.

The sign-off's layout checks of 2.0 in CI leave out ``routing``. On 2.0 that check rechecked six
strips, one after another, 11 to 16 minutes each: 80 minutes in r15 and in the dry run of
commit 5c3b2d2, against four strips of 4 to 6 minutes on the frozen block. ``make signoff`` and
the whole run keep it (r15, r17).

Before the dry run the script was run with stand-in commands for ``make``, ``signoff`` and
``python3``, once with all passing (66 passed, 0 failed) and once with the ECO step failing, where
the 29 steps that read the ECO's results (1.1, set 1.0 and the checks that compare 2.0 with
1.1) were reported as not run and failed, and the closing line read "36 passed, 30 failed"
with exit status 1.

Dry run
=======

``.ci/run`` on a clean clone of eced80c in ``/var/cache/kpd-ci/main``, with an empty HOME and
the machine to itself (a first attempt with the whole environment cleared failed at once, since
``FLOW_HOME`` was then unset; the harness keeps the environment and clears only HOME).

.. code-block:: text

   CI took 2173 s
   66 passed, 0 failed
   real    36m18.535s

The longest steps, in seconds: ``layout`` 1,603 (the frozen block's layout checks, 1,598 of
them to the end of ``routing``), ``function`` 1,045 (396 in the serial dry run), ``gated``
733, ``gated_layout`` 648 (10 checks passed, ``frozen`` among them), ``views_bad`` 442,
``spares`` 379, ``route`` 307. The path that decides the time is 1.0 through routing and GDS
(about 7 minutes) and then its layout checks (27 minutes). The machine's memory in use peaked at
26.9 GB, sampled every 20 seconds.

The three layouts it rebuilt hash as before (DEF SHA-256): the frozen block 88262217...,
1.1 39ffd636... (r12, r13) and 2.0 0b595b28... (r15).

Left out of CI: the sign-off's ``routing`` check on 2.0 (above), its DRC, LVS, gate-level
simulation, power, IR drop and ``rtl`` checks on every layout, its layout checks on the ECO and
on 1.1, whose views CI holds to r10's and r13's, the metal-only trial, and ``make
eco_equiv_bad`` (12 minutes to an undecided verdict, r09). ``make signoff`` runs all of these
but the last.

A second dry run, on a clean clone of c3a12c8 with the steps ``gated_route_trial``, its bad
input and ``gated_gate_pins`` added, had the machine to itself and printed "69 passed, 0 failed"
in 1,783 s (real 29 min 48 s).
