=================================================
r11: release 1.1, spare cells and decap on the ECO
=================================================

The stage (``eco/spares.tcl``, ``make spares``) reads the ECO's routed database of r10 and writes
a new one under ``build/spares``. It takes about 90 seconds, 80 of them in the planner
(``eco/plan_spares.py``). The stage was built in the steps below, each judged from its own
figures (``build/spares/reports/spares.figures.txt``) and, from step 4 on, from sign-off runs
with ``--only``. Then the whole sign-off ran once, without ``--release``, so that DRC also ran
the kit's extra rules.

Steps that failed
=================

1. **Clusters legalized from a grid point.** All cells of a cluster went to the planned point
   and the legalizer spread them: 490 cells moved over 12 rows, one by 164 um. Decap went in by
   ``filler_placement`` with the decap cells alone, which stopped on the first gap of two sites
   (``DPL-0002``).
2. **Decap by** ``insert_decap``, clusters still legalized. 116 clusters and 71,731 decap cells,
   but a cluster's cells spread up to 82 um, and the centres drifted until a logic cell lay
   158.6 um from the nearest (limit 150). The planner now puts every spare into a free site of
   the ECO layout's fill itself, where its cluster packs tightest, and the legalizer only checks
   (it moved none).
3. **Spare flops with ``CLK`` open.** The database types ``CLK`` as a clock pin, so the ties left
   it out. The sign-off found it (``--only`` run ``spares-layout``), and a tie would not have
   served either, since every register must be clocked in every mode:

   .. code-block:: text

      FAIL  structure    6 of 7 items passed
              fail undriven: 127 undriven nets and pins not listed under [[allow]] what = "undriven": spare_c000_g00.CLK, ...
      FAIL  constrained  16 of 19 items passed
              fail registers: 127 registers are clocked in no mode: spare_c000_g00/CLK, ...

4. **Each spare flop on the nearest leaf with room.** Run ``spares-quick`` passed every check it
   ran, but leaves of the macros' early branch had taken some flops, which arrived at 1.48 ns
   against 2.28 to 2.51 ns for the registers (clock skew 1.03 ns), and a 246 um clock wire set
   the worst clock slew to 126 ps (limit 150). With the macro leaves left out, the stage's own
   extracted timing showed hold falling from +0.171 to +0.040 ns at slow and from +0.062 to
   +0.043 ns at fast: a register whose leaf drove a far spare flop was clocked 2.762 ns, 0.5 ns
   after its launch. Leaves whose registers lack 0.15 ns of hold and 1.0 ns of setup were then
   left out too (464 of 1,293), which did not help, since the wire was the cause.
5. **Flops moved beside their leaf, within 60 um of the cluster.** Cluster 003 had no leaf with
   room that near. The flops stood up to 283 um from their clusters, and counting them into the
   centres would have needed many more clusters.

Final stage
===========

A cluster's centre is that of its gates and ties. Its flop stands beside the nearest leaf with
room, and if the legalizer had to place it away from that leaf, it takes the leaf then nearest.

.. list-table:: The stage's figures (``make spares``, the same at 4 and 8 threads)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Planner
     - 143 grid points, 25 dropped, 9 added, 121 clusters of 18 cells (2,178 cells)
   * - Farthest logic cell from a cluster's centre
     - 146.8 um (limit 150)
   * - Cluster radius, gates and ties
     - 34.5 um at most, median 13.8 um
   * - Spare flops
     - 121, each at most 41.0 um from a pin of its leaf, median 62 um and at most 283 um from
       its cluster's centre. The farthest logic cell is 345 um from a spare flop
   * - Spare area
     - 27,443 um2, 1.15% of the cell area
   * - Decap
     - 71,803 cells (53,613 ``sg13g2_decap_8``, 18,190 ``sg13g2_decap_4``), 812,944 um2, 2,227 pF
   * - Fill left
     - 29,034 ``sg13g2_fill_2`` and 30,376 ``sg13g2_fill_1``; no gap took a wider fill cell
   * - Router and antennas
     - 0 violations, 0 antennas, detailed routing in 1.8 s
   * - Stage timing (extracted, slow and fast)
     - setup +0.498 before and +0.492 after; hold +0.171/+0.062 before and +0.172/+0.062 after

``make check_spares`` passes every item and ``make test_check_spares`` fails on each of its three
bad inputs (a cluster removed: a logic cell 150.9 um away; a spare output on a functional net;
a spare flop's ``SCD`` on a chain).

Whole sign-off
==============

``signoff run signoff/kpd_spares.toml -j 8 --record --out build/signoff/kpd_spares-whole``
on the database of commit c17abc8, without ``--release``, 70 minutes (DRC alone 4,222 s):

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 487 s
           note: netlist: frozen.except allows 2178 changes
   PASS  drc          3 of 3 items passed, 4222 s
   PASS  lvs          12 of 12 items passed, 1180 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kpd_spares: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Against the ECO (r10)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO (r10)
     - 1.1 (r11)
   * - Setup, slow / typ / fast
     - +0.555 / +2.658 / +3.184 ns
     - +0.555 / +2.658 / +3.183 ns
   * - Hold, slow / typ / fast
     - +0.209 / +0.128 / +0.063 ns
     - +0.210 / +0.129 / +0.063 ns
   * - Setup in shift, slow
     - +5.985 ns
     - +5.984 ns
   * - Power on the workload
     - 252.2 mW
     - 253.1 mW (clock 37.7, leakage 0.08)
   * - Cell area, placed cells
     - 2,353,876 um2, 140,671
     - 2,381,318 um2, 142,849
   * - Clock skew, port skew, clock slew
     - 0.231 ns, 0.095 ns, 67 ps
     - 0.845 ns, 0.094 ns, 88 ps
   * - IR drop, VDD
     - 0.14%
     - 0.15%
   * - Nets rerouted (``frozen``)
     -
     - 978

The goals of ``signoff/kpd_spares.toml`` (cell area at most 2,382,000 um2, power at most 254 mW,
setup at least +0.53 ns, hold at least +0.05 ns) all passed.

Decap and Metal1 spacing
========================

``flow/config.mk`` of release 1.0 keeps decap out of the fill because decap cells break Metal1
spacing next to some cells, and no earlier run showed it. Here decap went in before detailed
routing, and the kit's deck ran rule M1.b ("Min. Metal1 space or notch: 0.18 um") and its other
862 rules, extra rules included, with 0 markers (``drc/back.lyrdb`` and the others in the run's
folder). So decap placed ahead of detailed routing is clean on this layout. Decap placed after
routing, as 1.0's fill step would have done, was not tried, so the old comment stays untested
and 1.0's flow is left as it is.

Found after the run
===================

The clock skew of 0.845 ns comes from spare flops. 14 of the 121 flops sit on leaves that also
clock clock gates (``sg13g2_slgcp_1``), and those leaves run 0.5 to 0.85 ns ahead of the
registers: spare flops of clusters 015, 027, 028, 029, 034, 056, 073, 074, 077, 079, 083, 089,
115 and 116 arrive at 1.67 to 2.02 ns at slow, against 2.28 to 2.51 ns for the registers. The
stage's rule counted any load with a clock pin as a register. The spare flops time no path, so
no slack moved, but a fix that used one of them as it stands would be clocked early. The
metal-only procedure therefore moves a flop's clock to a leaf that clocks registers alone
whenever its own leaf does not. The base layers keep the 14 flops where they are, and the
integration notes list them.

The scan shift on the whole 1.1 netlist first failed every chain by the number of spare flops
(``chain 9 length 1090, 1098 expected``), because the bench counts every scan flop into the
chains. ``make spares_scan`` now leaves the spare flops out of the netlist it shifts, and all 16
chains flush (16,794 flops). A spare flop that a change put into a chain would break it there.
