=======================================================
r09: ECO of the late kit update and its whole sign-off
=======================================================

The ECO ran on the frozen routed database of r08 (``make eco_platform eco eco_gds``, results in
``build/eco``, commit 1f507c4), and the whole sign-off of the ECO followed (``signoff run
signoff/kpd_eco.toml -D eco=build/eco -D layout=build/flow -j 8 --out build/signoff/eco1``). It
was not a release run, so DRC ran the kit's extra rules too. The bench was still that of r08,
before the short-credit test. The stage table below comes from a second run of the ECO with the
reports of commit 2bc3242 (``build/eco-r2``), whose DEF and netlist are the same files, byte for
byte. The ECO itself takes
about two minutes. Its stages, each saved as a database in
``build/eco/orfs/results/ihp-sg13g2/kpd/eco``, are:

* ``frozen`` and ``start``: the frozen database, extracted with the kit's rules and then with
  the updated ones, to see what the update alone does;
* ``cells`` (``eco_1_cells.odb``): every banned inverter and buffer swapped for the next drive in
  place, every four-input NAND and NOR split in two, the changed cells legalized with all others
  locked, and their nets routed again globally;
* ``repair`` (``eco_2_repair.odb``): electrical repair, then setup and hold repair only where an
  end misses its margin (+0.1 ns setup, +0.05 ns hold), with no other cell moved and no delay
  gate, all of which the update bans;
* ``route`` (``eco_3_route.odb``): detailed routing of the cleared nets, filler cells, and the
  extracted timing on the updated rules.

A first version of the script ran in ``build/eco-proto`` (eight ECO runs and eight GDS runs)
while its repair options were set. Its last run gave the figures of the table below. One of its
GDS runs failed in the merge step, and its log does not give the cause. Two short sign-off runs
followed this one: ``--only placement,record`` failed because ``runs/signoff.csv`` had no row for
``kpd_eco`` (``build/signoff/rec-test``), and ``--only bench,size,placement,slack,sdc,
constrained,exceptions,power,routing,goals --record`` wrote those rows
(``build/signoff/eco-record``, SIGNOFF PARTIAL, every check that ran passed).

Violations by class
===================

From ``build/eco/reports/eco.classes.tsv``. Setup and hold in ns, worst slack. ``frozen`` and
``start`` use extracted wires, ``cells`` and ``repair`` global routes, ``route`` extracted wires
again. Router markers are those of the router's own check over the whole layout, and the four
that stand in every routed stage are the TopMetal1 supply straps against a macro's obstruction,
the same in the frozen layout, whose GDS passed the sign-off's DRC.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Class
     - frozen (kit RC)
     - start
     - cells
     - repair
     - route
   * - ``sg13g2_inv_1``
     - 17,655
     - 17,655
     - 0
     - 0
     - 0
   * - ``sg13g2_buf_1``
     - 8,895
     - 8,895
     - 0
     - 0
     - 0
   * - ``sg13g2_nand4_1``
     - 608
     - 608
     - 0
     - 0
     - 0
   * - ``sg13g2_nor4_1``, ``sg13g2_nor4_2``
     - 146, 4
     - 146, 4
     - 0, 0
     - 0, 0
     - 0, 0
   * - ``sg13g2_dlygate4sd1_1`` to ``sd3_1``
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Setup, slow
     - +0.462
     - +0.155
     - +0.598
     - +0.598
     - +0.498
   * - Hold, slow / fast
     - +0.192 / +0.053
     - +0.206 / +0.053
     - +0.174 / +0.039
     - +0.174 / +0.070
     - +0.171 / +0.062
   * - Failing setup or hold ends
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Slew, capacitance, fanout
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Hold buffers (share of cell area)
     - 1,213 (0.39%)
     - 1,213 (0.39%)
     - 1,213 (0.47%)
     - 1,214 (0.47%)
     - 1,214 (0.47%)
   * - Router markers, antennas
     - 4, 0
     - 4, 0
     - not routed
     - not routed
     - 4, 0 (router: 0 violations)
   * - Macro reads, tile buffer reads, macro writes (setup, slow)
     - +0.811, +1.006, +2.072
     - +0.820, +1.003, +1.650
     - +0.754, +0.933, +2.941
     - +0.754, +0.933, +3.081
     - +0.791, +1.077, +2.731

The hold buffers' share grows with no new buffer because 1,195 of them were ``sg13g2_buf_1`` and
became ``sg13g2_buf_2``. The first ECO run (``build/eco-proto``) counted 128 capacitance violations at the read data of
the two tile buffers in every stage. Their cause was the flow's copy of the
``RM_IHPSG13_1P_512x64`` Liberty, which writes the pins' limit in farads (``"6.4e-14"``) under a
picofarad unit, so the flow read a limit of 6.4e-14 pF. The ECO now reads the PDK's own copy of
each SRAM view (0.064 pF), and the count is 0, as the sign-off always found (44.9 fF at most).

Where the update bit
====================

On the frozen layout the update took 0.307 ns from the worst setup path, a lane 0 vertical
filter product (``u_row_hist.column_pairs[30]`` to ``g_vertical[0].u_vfilt.product_pairs[3][19]``),
a register-to-register path of long wires driven by single-drive cells. The long macro nets lost
less than expected, and only where they had room: the macro writes lost 0.42 ns (from +2.07 to
+1.65 ns), while the macro reads and the tile buffers' reads with their fan-out to both lanes
did not move (+0.81 and +1.00 ns), since every read is captured by a register at the macro's pin
and the fan-out comes after it. The swaps to the next drive gave back more than the update took,
so the repair had nothing to fix on setup and added one hold buffer at the fast corner.

Sign-off of the ECO
===================

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  bench        16 of 16 items passed, 206 s
   PASS  crossings    5 of 5 items passed, 276 s
   PASS  equiv        6 of 6 items passed, 333 s
   PASS  placement    3 of 3 items passed, 389 s
   PASS  antenna      1 of 1 items passed, 412 s
   PASS  coverage     3 of 3 items passed, 418 s
   PASS  grid         7 of 7 items passed, 441 s
   PASS  parasitics   3 of 3 items passed, 513 s
   PASS  electrical   19 of 19 items passed, 513 s
   PASS  slack        42 of 42 items passed, 561 s
   PASS  corners      15 of 15 items passed, 562 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  frozen       6 of 6 items passed, 717 s
           note: clock_tree: frozen.except allows 46 changes
   PASS  macros       15 of 15 items passed, 814 s
   PASS  exceptions   3 of 3 items passed, 1018 s
   PASS  constrained  19 of 19 items passed, 1019 s
   PASS  clocks       16 of 16 items passed, 1019 s
   PASS  sdc          21 of 21 items passed, 1019 s
   PASS  power        4 of 4 items passed, 1170 s
   PASS  routing      6 of 6 items passed, 1334 s
   PASS  gatesim      24 of 24 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1461 s
   PASS  rtl          7 of 7 items passed, 1535 s
   PASS  lvs          12 of 12 items passed, 1608 s
   PASS  mutants      2 of 2 items passed, 1656 s
   PASS  drc          3 of 3 items passed, 7096 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kpd_eco: 31 passed; not applicable: rebuilt, levels, faults

The ``frozen`` check started from the frozen routed DEF of r08 and found ports, clock tree, pins,
pin order and outline kept. The 46 clock tree changes it allows are the clock tree's own
single-drive inverters and buffers (``clkbuf_*``, 37 ``sg13g2_inv_1`` and 9 ``sg13g2_buf_1``),
which the update bans like any other, so they became the next drive in place. The ``record``
check compared with the ECO's rows in ``runs/signoff.csv``, which a shorter run with
``--record`` (``build/signoff/eco-record``, the bench, size, layout, timing and power checks
only) wrote while this run's DRC went on. The own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_eco_kit``
     - pass: the copy differs from the kit by the update alone; its test fails on a copy with
       Metal3's edge capacitance scaled by 1.10 and on one that leaves ``sg13g2_inv_1`` free
   * - ``check_eco_cells``
     - pass: none of the 8 banned cells in the ECO netlist; fails on the frozen netlist (27,308)
   * - ``check_eco_macros``
     - pass: 14 macros in their frozen places and orientations; fails on a copy with one macro a
       row higher
   * - ``check_eco_hold_share``
     - pass: 0.47% (1,214 hold buffers, 11,035 um2 of 2.354 mm2)
   * - ``eco_scan``, ``eco_scan_bad``
     - pass: 16 chains, 16,794 flops; the check fails on chain 7 with a skipped link
   * - ``eco_equiv``, ``eco_equiv_bad``
     - pass: the ECO netlist equals the RTL, 25 s. On a copy with the first split gate's AND made
       an OR the checker gave ``INCONCLUSIVE`` (exit 2) after 714 s, no relation between the
       registers found, so the target failed as it must, but without a counterexample. The bad
       input stays out of CI for its run time.

.. list-table:: Figures, from build/signoff/eco1/report.json against r08
   :header-rows: 1

   * - Figure
     - Frozen (r08)
     - ECO (r09)
   * - Setup slack, func, slow / typical / fast
     - +0.542 / +2.764 / +3.241 ns
     - +0.555 / +2.658 / +3.184 ns
   * - Hold slack, func, slow / typical / fast
     - +0.182 / +0.111 / +0.052 ns
     - +0.209 / +0.128 / +0.063 ns
   * - Setup slack, shift, slow
     - +6.097 ns
     - +5.985 ns
   * - Clock skew, port skew, clock slew
     - 0.195 ns, 0.084 ns, 64 ps
     - 0.231 ns, 0.095 ns, 67 ps
   * - Cell area, utilization with macros
     - 2.298 mm2, 69.1%
     - 2.354 mm2, 70.1%
   * - Placed cells, wire length, vias
     - 139,852, 7.32 m, 1,027,513
     - 140,671, 7.37 m, 1,042,361
   * - Power on the workload (clock tree, macros)
     - 248 mW (36, 74)
     - 252 mW (38, 74)
   * - Static IR drop
     - 0.14% (1.73 mV)
     - 0.14% (1.72 mV)
   * - Router violations, DRC markers (main and extra rules)
     - 0, 0
     - 0, 0
   * - Coverage, mutants (all, control)
     - 99.8%, 99.4%; 100%, 100%
     - 99.8%, 99.4%; 100%, 100%

Every goal of ``signoff/kpd_eco.toml`` was met: cell area at most 2,413,000 um2, power at most
260 mW, setup slack at least +0.27 ns and hold slack at least +0.02 ns, besides the locked die
area and throughput goals.

Not checked by this run: metal density (filler cells, no metal fill), the inside of the kit's
SRAM macros, and 2,622 of 54,752 compare points of the ``rtl`` check (the horizontal filters'
products), which rest on 20,000 random cycles. The sign-off has no check for banned cells, so
``check_eco_cells`` stands in.

Worst paths
===========

From ``scripts/timing_summary.py paths`` on the sign-off's timing tables, mode ``func``, against
the frozen block's r08 run.

.. code-block:: text

   setup, slow                    frozen (r08)  ECO (r09)
   macro read to register          +0.827        +0.807   u_merge.u_band_store.u_macro/A_DOUT[27] -> u_merge.g_slot[1].entry[27]
   register to macro input         +2.058        +2.732   (frozen: u_dog.write_enable -> u_hist0/B_MEN; ECO: u_merge.read_pointer[2] -> u_band_store/A_MEN)
   input port to register          +1.902        +1.730   kp_tready -> u_egress.frame_sent
   register to output port         +1.817        +1.772   g_horizontal[0].u_hfilt.pairs[2][11] -> scan_out[1]
   clock crossing (max delay)      +6.097        +5.985   u_apb_regs.shadow_* -> u_cfg_cdc.stage_*
   register to register            +0.542        +0.555   u_row_hist.column_pairs / u_vfilt.coefficients -> u_vfilt.product_pairs[3][19]
   reset recovery                  +1.838        +1.884   u_core_reset_sync.second_stage -> RESET_B of lane registers

   hold, fast
   macro read to register          +1.358        +1.333   lane 1 u_row_hist.u_bank1 A_DOUT -> newer_captured
   register to macro input         +0.099        +0.098   lane 1 u_dog.layers_captured -> u_hist1/B_DIN
   input port to register          +0.097        +0.079   (frozen: apb_pwdata[25]; ECO: scan_in[14] -> scan data input)
   register to output port         +0.152        +0.153   u_ingress.pix_tready -> pix_tready
   clock crossing                  no hold check (set_false_path -hold between the clocks)
   register to register            +0.072        +0.063   lane outputs -> scan data inputs of the next registers
   reset removal                   +0.052        +0.071   presetn -> u_apb_reset_sync
