=====================================================================
r19: release 2.1, the metal-only stage and its checks
=====================================================================

``make irq_fix`` ran on the 2.0 database of r15, r17 and r18 (DEF SHA-256 ``0b595b28...``) with
the change table ``eco/irq_fix.tsv`` (commit d2a8a6e). The stage took 36 seconds: it checked the
named drivers, rewired ten spares, destroyed the wires of the 32 touched nets and routed them
again. The 2.1 DEF has SHA-256 ``0a6484aa...`` and the GDS ``dce3ab93...``.

.. code-block:: text

   spares_taken 10
   nets_new 12
   nets_touched 32
   router_violations 0
   antenna_violations 0
   before_setup_wns_slow 0.587   after_setup_wns_slow 0.587
   before_hold_wns_fast 0.045    after_hold_wns_fast 0.045

The stage's own extraction gives the same worst slack before and after at both corners (2.0's
sign-off reads +0.674 ns setup and +0.048 ns hold with its own extraction). The sign-off's
``frozen`` check, run on its own, found 0 cells added, removed, resized or moved and 33 nets
rerouted, with ``base_layers``, ports, pins, pin order and outline unchanged.

Spares taken
============

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Nearest and farthest cell of 2.0 on its nets (um)
   * - ``spare_c044_g00``
     - ``sg13g2_sdfrbp_1`` (commit wait)
     - 1,945.4, 867.5
     - 39.1, 251.5
   * - ``spare_c044_g06``, ``g07``
     - ``nand2_1``
     - 1,932.5, 841.0 and 856.2
     - 45.0 to 78.3
   * - ``spare_c044_g08``, ``g01``
     - ``nor2_1``, ``inv_2``
     - 1,934.4, 841.0 and 1,937.8, 844.8
     - 43.4 to 70.7
   * - ``spare_c045_g00``
     - ``sg13g2_sdfrbp_1`` (snapshot wait)
     - 2,186.4, 878.9
     - 43.4, 174.6
   * - ``spare_c045_g01``, ``g02``, ``g10``, ``g08``
     - ``inv_2``, ``inv_2``, ``a21oi_1``, ``nor2_1``
     - 2,201.5 to 2,216.2, 841.0 to 856.2
     - 60.8 to 225.7 (``g02`` joins spares only)

The twelve new nets hold 763 um of wire. The spare list of 2.1 has 2,114 cells, ten fewer than
2.0's. Left in the two clusters: in 044 one ``inv_2``, ``inv_4``, ``buf_2``, ``buf_4``, ``nor2``,
``a21oi``, ``o21ai``, ``xnor2`` and ``mux2``; in 045 one ``inv_4``, ``buf_2``, ``buf_4``, two
``nand2``, one ``nor2``, ``o21ai``, ``xnor2`` and ``mux2``; no spare flop in either.

Nets and clocks
===============

The new nets have at least +21.35 ns of setup slack and +0.194 ns of hold slack (worst over the
slow and fast corners, ``fix.nets.tsv``). The existing nets that the change taps keep at least
+17.49 ns and +0.185 ns. The clocks of the two flops:

.. code-block:: text

   flop            corner  arrival_ns  neighbours  min_ns   max_ns
   spare_c044_g00  slow    1.6859      17          1.6737   1.6855
   spare_c044_g00  fast    0.7724      17          0.7664   0.7720
   spare_c045_g00  slow    1.6924      19          1.6708   1.6920
   spare_c045_g00  fast    0.7735      19          0.7647   0.7732

Each flop arrives 0.3 to 0.4 ps after the latest ``pclk`` register on its leaf and within
100 um, and passes by the 1 ps widening of 2.0's spare-clock check (plan, finding 40). A first
version of the stage without that widening stopped here.

The driver checks stop on a bad table (``make test_irq_fix_drivers``): with the commit flop on
``clknet_leaf_15_pclk``, which clocks the shadow registers' gates, the stage stops with "Leaf
clknet_leaf_15_pclk also clocks clockgate$_5, which is no register", and with the ``clk``
domain's reset it stops with "Reset net34860 of spare_c044_g00 comes from
u_core_reset_sync.second_stage$_DFF_PN0_, not the pclk reset synchronizer".

Function
========

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make directed_irq_fix`` (patched RTL copy)
     - 311 checks passed: ``presetn_window`` 70, ``commit_ready`` 33, ``snapshot_ready`` 76,
       ``ready_resets`` 93, ``frame_err`` 39
   * - ``make test_directed_irq_fix``
     - the frozen RTL fails 6, 9 and 17 checks in the three new groups; the three broken copies
       of the fix and a three-flop synchronizer fail first in their own groups
   * - ``make directed_irq_fix_netlist`` (2.1 layout netlist)
     - 232 checks passed in 16 s of simulation
   * - the same groups on 2.0's layout netlist
     - 32 of 239 checks failed, the same as on the frozen RTL
   * - ``make directed`` (2.0 RTL, ``done_window`` included)
     - 192 checks passed, as before
   * - locked testbench on the patched copy (``signoff run --only lock,design,bench``)
     - ``bench`` 16 of 16 items passed

Scan, views, masks
==================

``make irq_fix_scan``: 16 chains, 16,796 flops, chain 15 (``pclk``) 445 long, the other chains
1,090 and 1,091, 116 free spare flops left out. ``scripts/scan_order.py`` writes the order into
the set and reads it back (PASS), and fails on 2.0's order at chain 15, position 184, where 2.1
has ``spare_c045_g00``. ``make check_views_irq_fix`` passed every check (0 failed), and the bad
input with the slow model as the fast one failed 6. The abstract equals 2.0's byte for byte
(``make check_irq_fix_abstract``), and fails with one line added.

``make irq_fix_masks`` (730 s on 4 threads beside the whole sign-off):

.. code-block:: text

   differs  Metal2.drawing  10/0  as Metal2, allowed  xor area 128.7091 um2  xor shapes 169
   differs  Via1.drawing    19/0  as Via1, allowed    xor area 1.0659 um2    xor shapes 32
   differs  Via2.drawing    29/0  as Via2, allowed    xor area 7.4727 um2    xor shapes 207
   differs  Metal3.drawing  30/0  as Metal3, allowed  xor area 349.4340 um2  xor shapes 128
   differs  Via3.drawing    49/0  as Via3, allowed    xor area 2.5270 um2    xor shapes 70
   differs  Metal4.drawing  50/0  as Metal4, allowed  xor area 170.8922 um2  xor shapes 54
   differs  Via4.drawing    66/0  as Via4, allowed    xor area 1.7328 um2    xor shapes 48
   differs  Metal5.drawing  67/0  as Metal5, allowed  xor area 155.7800 um2  xor shapes 20
   PASS: only allowed layers differ: Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5

Metal1 is unchanged: the router's Metal1 pieces lie on the pins' own metal. On the metal-only
trial of 1.1 the same script lists the same eight layers, and on a copy of the 2.0 GDS with one
inverter moved by a site it fails with "base layers differ: Activ, GatPoly, Cont, pSD".

Equivalence
===========

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Proof
     - Result
     - Time
   * - patched RTL against the new synthesis (its stages as hints)
     - EQUIVALENT
     - 47 s
   * - the new synthesis against 2.0's synthesis netlist with the change, from a reset of both
       domains
     - EQUIVALENT
     - 117 s
   * - 2.0's synthesis netlist with the change against the 2.1 layout netlist
     - EQUIVALENT
     - 7 s
   * - the new synthesis against 2.0's synthesis netlist, from a reset (bad input)
     - NOT-EQUIVALENT, 3 points differ: ``IRQ_STATUS[0]``, ``IRQ_STATUS[1]``, ``irq``
     - 1,138 s
   * - 2.0's synthesis netlist with the change against 2.0's layout netlist (bad input)
     - NOT-EQUIVALENT, the same 3 points
     - 302 s
   * - patched RTL against 2.0's synthesis netlist with the change, 2.0's stages as hints
     - INCONCLUSIVE, 128 points undecided, 1,013 registers without a partner
     - 1,800 s
   * - the same with the reference renamed to 2.0's anonymous numbers
     - INCONCLUSIVE, 128 points undecided
     - 1,800 s
   * - the same netlist with the new synthesis's stages as hints
     - stopped at 900 s without a verdict, to keep memory for the whole sign-off
     -
   * - 2.1's layout netlist against the new synthesis, any power-up (budget 3,600 s)
     - INCONCLUSIVE, 8,556 registers without a partner, no relation found
     - 657 s
   * - the same from a reset of both domains
     - INCONCLUSIVE, no relation found (the reset leaves some registers unset)
     - 664 s
   * - 2.0's layout netlist against the new synthesis, any power-up
     - NOT-EQUIVALENT at ``irq``, with 9,050 registers without a partner and 266 points that
       differ
     - 465 s

The first three rows are ``make irq_fix_equiv`` (3 min 11 s in all) and the next two its bad
inputs (``make test_irq_fix_equiv_joined``, ``make test_irq_fix_equiv``). The new synthesis has
110,169 cells against 2.0's 109,852 and 956 clock gates against 952, so it pairs with 2.0's
lineage only from a reset, where registers that the two syntheses merged or copied differently
take the same values. The middle step therefore holds for runs that start with both resets low
together. The straight proof of the patched RTL against 2.0's synthesis netlist with the change
stays undecided and is listed in ``signoff/pending``. These ran on 4 threads beside a sign-off or
each other, except where stated.

Sign-off time
=============

r18's sign-offs took about twice r12's (53 against 28 minutes for ``kpd``) with the same
configuration and inputs: no file that ``signoff/kpd.toml`` reads changed between commits
433168b and f187bff. This session measured:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/kpd.toml --release -j 8`` on the frozen block, beside this work (load
       12 to 18 on 15 cores)
     - SIGNOFF PASS, 30 passed, 55 min 38 s; 20,952 s of user time, 640% of a core on average;
       ``drc`` ended last at 3,311 s, ``mutants`` at 3,035 s
   * - ``--only size,structure,bench`` with nothing else running
     - 26, 58 and 136 s (r08's whole run: 22, 59 and 157 s; r18's: 43, 117 and 368 s)
   * - the layout flow's stages, local build of Dec 23 against r18's clone of Dec 24
     - the same CPU time (global placement 80.0 against 78.4 s of user time)

So a check alone runs as fast as in r08's whole run, and the machine's cores are as fast as in
the build before r18. What takes the time is concurrency inside a whole run: at ``-j 8`` the
sign-off gives ``drc`` three KLayout processes of 2, 2 and 1 threads, and the run needs 5.8
core-hours, which 8 cores do not finish in r12's 28 minutes. The configuration did not change,
so the added work lies outside the project, in the sign-off command's checks (the ``lock``
check had 2 items in r08 and 3 in r18, one sign that the command or its lock changed). A run of
``kpd`` at ``-j 14`` (r21) took 48 minutes: ``drc`` starts about 25 minutes in with a fixed 2, 2
and 1 threads and decides the end.
