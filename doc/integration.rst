===================
Integration notes
===================

``kpd`` is hardened as one flat block. The chip takes it as one of two hand-off sets: the
frozen block on the kit as installed, or the ECO of the late kit update on the updated kit.
Both have the same outline, pins, macros, supply straps and keep-out, so a floorplan made for
one fits the other. The chip must use the set that matches the kit it signs off with.

Placement in the chip
=====================

The die is 2,776.32 x 2,010.96 um (5,583,070 um2, under the 5,600,000 um2 outline goal of the
specification). Its north-east corner is left empty (350 x 350 um on every layer) for the chip's
process and temperature monitor, which the chip places there. The block has no monitor of its
own and leaves every layer of that corner to the chip.

.. list-table:: Pins (207 signal pins)
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Layer
     - Pins
   * - west
     - Metal3
     - the pixel stream ``pix_*`` (20 pins), between the two tile buffers, where the ISP abuts
   * - east
     - Metal3
     - the keypoint stream ``kp_*`` (67 pins), in the middle of the edge, towards the
       descriptor engine
   * - south
     - Metal2
     - APB, ``irq``, the clocks, resets and scan (120 pins), east of the bottom macro row
   * - north
     -
     - none

The pins sit on the block's own routing tracks: 0.48 um across and 0.42 um up on Metal1 to
Metal5, counted from the block origin. ``make route_trial`` places the abstract in a small top
with a ring of 151.2 um (a whole number of tracks both ways) and routes each of the 207 pins
straight out to a port on the same edge. Every net routed with 0 router violations on the
block's tracks. With the platform's stock tracks, which put Metal3 on a 0.48 um pitch, 15 east
pins ended in Metal3 spacing violations against the block's own wire at the pin, so the chip
must give Metal3 the 0.42 um pitch around the block. The trial is easy on purpose: it has no
power grid, no other nets and no routing over the block, so it shows that every pin can be
reached, not how a crowded chip channel will route.

Supplies
========

The block's supply pins are its horizontal TopMetal2 straps (VDD and VSS). The chip straps to
them on TopMetal2 and joins them from its own grid there. Signals use Metal1 to Metal5 only, so
the chip may route over the block on TopMetal1 and TopMetal2 between the straps. The static
IR-drop limit of the specification (2% per rail) is the block's own share: the sign-off read
0.14% (1.73 mV) with the straps fed along their length (r08). The chip's grid down to the
TopMetal2 pins adds its own drop on top, and the two shares must together meet the chip's
budget.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Port
     - Frequency
     - Notes
   * - ``clk``
     - 127.5 MHz (func), 20 MHz (shift)
     - the core. The tree inside the block starts at the pin and advances the 14 macros by
       about 0.8 ns at the slow corner
   * - ``pclk``
     - 40 MHz (func), 20 MHz (shift)
     - APB registers, asynchronous to ``clk``
   * - ``rst_n``, ``presetn``
     - asynchronous, active low
     - at least 100 ns each. They release through synchronizers inside the block, which
       ``scan_mode`` bypasses

The chip's clock tree must balance against the block's insertion delay, from the clock pin to
the block's register clock pins. The table gives the mean and the range over the registers, as
``scripts/timing_summary.py insertion`` reads them from the sign-off's timing tables (mode
``func``; ``shift`` gives the same). The frozen figures come from the sign-off run of r08
(``build/signoff/kpd``) and the ECO figures from r09 (``build/signoff/eco1``). The release run
r10 gave the same figures to the picosecond.

.. list-table:: Clock insertion delay (ns), mean and range over the registers
   :header-rows: 1
   :widths: 12 16 36 36

   * - Clock
     - Corner
     - Frozen set
     - ECO set
   * - ``clk``
     - slow
     - 2.270 (2.185 to 2.380)
     - 2.351 (2.280 to 2.511)
   * - ``clk``
     - typical
     - 1.476 (1.430 to 1.559)
     - 1.526 (1.479 to 1.645)
   * - ``clk``
     - fast
     - 1.029 (0.985 to 1.103)
     - 1.060 (1.008 to 1.162)
   * - ``pclk``
     - slow
     - 0.970 (0.962 to 0.978)
     - 1.015 (1.004 to 1.026)
   * - ``pclk``
     - typical
     - 0.644 (0.635 to 0.648)
     - 0.671 (0.663 to 0.679)
   * - ``pclk``
     - fast
     - 0.456 (0.444 to 0.461)
     - 0.474 (0.463 to 0.481)

The ECO set's tree is about 80 ps later at the slow corner, because its inverters and buffers of
the smallest drive became the next size and its wires carry 12% more capacitance.

Port budgets
============

Port delays count from the mean clock arrival at the block's registers. The block assumes
inputs driven by ``sg13g2_buf_4`` and the loads below. The chip must drive the pins at least as
hard and load them no more.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Outside delay
     - Load
     - Left inside the block
   * - ``pix_*``
     - 3.1 ns
     - 10 fF
     - 4.49 ns
   * - ``kp_*``
     - 3.5 ns
     - 50 fF
     - 4.09 ns
   * - ``apb_*``, ``irq``
     - 11 ns
     - 50 fF
     - 13.2 ns
   * - other ports, func
     - 40% of the period
     - 50 fF
     -
   * - every port, shift
     - 10 ns
     - 50 fF
     -

Test
====

Scan shift runs with ``scan_en`` and ``scan_mode`` at 1 and both clocks at 20 MHz. There are 16
chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 shift on ``clk`` and chain 15 on
``pclk``. Both sets have the same chains, since the ECO leaves every flop in place: 16,794 scan
flops, lengths 1,091, 1,090 (14 chains) and 443, as ``make scan`` and ``make eco_scan`` find by
simulation. The SRAM macros are not scanned, and their BIST ports are tied inactive inside the
block.

What the block leaves to the chip
=================================

* Metal fill and density. The block has filler cells in every free site but no metal fill, and
  the sign-off did not check density. The chip's fill must cover the block's area on every
  layer, and the chip's density check covers it.
* The process and temperature monitor in the north-east keep-out.
* The drivers and loads at the ports, as in the port budgets above, and the derates of its own
  timing: the timing models carry no clock-crossing exceptions and nearly equal early and late
  tables.
* Its clock tree's balance against the insertion delays above.
* The register driver's handling of short busy windows. A transfer started at once after
  ``presetn`` reads ``CTRL`` as 0x3. On 2.0 and earlier, ``COMMIT_BUSY`` also stays 1 for two or
  three more ``pclk`` cycles after ``COMMIT_DONE`` (or ``irq``). A shadow write or commit in such
  a window is refused with ``PSLVERR`` and changes nothing, so the driver reads ``CTRL`` until
  the busy bit is 0 before it writes, or retries a refused write (``doc/interface.rst``). "A
  driver for 2.0 and 2.1" below gives one driver for both releases.

Views
=====

``make views`` writes the frozen set into ``build/flow/views`` from the routed database, and
``make views_eco`` writes the ECO set into ``build/eco/views`` from the ECO's database, with the
updated kit's technology LEF and extraction rules. ``make views_spares`` writes set 1.1 into
``build/spares/views`` from the 1.1 database in the same way as the ECO set, and adds
``kpd_spares.tsv``, the list of spare cells (instance, cell, place and cluster) that the stage
writes. Set 1.1 is the one for tape-out on the updated kit. The frozen set belongs to the sign-off run of
``signoff/kpd.toml`` and the ECO set to that of ``signoff/kpd_eco.toml``, both in the release
run r10 (commit 37423d6), which rebuilt the layouts of r08 and r09 unchanged. ``make
check_views`` and ``make check_views_eco`` read them back. Each set holds the files below, and
its ``kpd.views.txt`` gives each file's size, SHA-256 and the command that made it.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``kpd.gds``
     - the merged layout
   * - ``kpd.lef``
     - abstract: pins on Metal2 and Metal3 at the die edge, Metal1 to Metal5 blocked except the
       keep-out and a 1 um strip along the edge, supply straps on TopMetal1 and TopMetal2
   * - ``kpd.v``
     - the routed netlist, with fill and tap cells, as the equivalence check proves it
   * - ``kpd_slow.lib``, ``kpd_typ.lib``, ``kpd_fast.lib``
     - timing models, each written in a session with only its corner's libraries loaded
   * - ``kpd_slow.spef``, ``kpd_typ.spef``, ``kpd_fast.spef``
     - parasitics, capacitance scaled by 1.12, 1 and 0.88 as the sign-off corners take it
   * - ``kpd_func.sdc``, ``kpd_shift.sdc``
     - the constraints of each mode, stand-alone: plain SDC with every port delay counted from
       a named register clock pin of the routed tree (``-reference_pin``)

The hand-off SDC is written from the project's constraints on the routed layout at the slow
corner, and it reads in any SDC timing tool without the sign-off command's helper. The read-back
check loads it in a plain timing session and compares it with the project's constraints read
with the helper: the same clocks and constrained ports, 0 of 635 constraints different apart
from the reference pin names, and the same worst setup and hold slack within 1 ps. The ``clk``
reference pin can differ from the one the sign-off would pick, since two registers lie within
0.3 ps of the mean arrival. The SDC was not checked at the typical and fast corners.

The timing models are written from the func constraints without their ``set_driving_cell``
lines, so the arcs start at an ideal input transition and the chip adds its own driver.
``check_views`` compares the slow and fast models, since a model written with both corners
loaded gives the fast view the slow minimum period. For the ECO set it also compares the
parasitics with the frozen set's: the total wire capacitance is 1.1255 times the frozen figure
at every corner, the 12% of the update plus about 0.5% of the ECO's own wire, and the check
fails on an ECO SPEF extracted with the kit's old rules (1.0049).

From the frozen set to the ECO set
==================================

The ECO (``make eco``, ``eco/eco.tcl``) starts from the frozen routed database and keeps the
outline, the pins and the 14 macros exactly. It changes only the cells below and the wires of
their nets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Change
     - Cells
     - Replacement
   * - ``sg13g2_inv_1``
     - 17,655
     - ``sg13g2_inv_2`` in place
   * - ``sg13g2_buf_1``
     - 8,895
     - ``sg13g2_buf_2`` in place (1,195 of them hold buffers)
   * - ``sg13g2_nand4_1``
     - 608
     - ``sg13g2_and3_1`` into ``sg13g2_nand2_1``
   * - ``sg13g2_nor4_1``, ``sg13g2_nor4_2``
     - 146, 4
     - ``sg13g2_or3_1`` into ``sg13g2_nor2_1`` or ``sg13g2_nor2_2``
   * - repair on the updated parasitics
     - 111 cells changed
     - one hold buffer added, a few buffers sized up or inserted

The swaps and splits changed 28,066 cells, which were legalized with every other cell locked,
and 43,194 nets were routed again. The repair touched 17 more nets. The timing and power of the
two sets, from the sign-off runs r08 and r09:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen set (r08)
     - ECO set (r09)
   * - Setup slack, func, slow / typical / fast
     - +0.542 / +2.764 / +3.241 ns
     - +0.555 / +2.658 / +3.184 ns
   * - Hold slack, func, slow / typical / fast
     - +0.182 / +0.111 / +0.052 ns
     - +0.209 / +0.128 / +0.063 ns
   * - Clock skew, clock slew
     - 0.195 ns, 64 ps
     - 0.231 ns, 67 ps
   * - Power on the workload (clock tree)
     - 248 mW (36 mW)
     - 252 mW (38 mW)
   * - Cell area, placed cells
     - 2.298 mm2, 139,852
     - 2.354 mm2, 140,671
   * - Wire length, vias
     - 7.32 m, 1,027,513
     - 7.37 m, 1,042,361

From the ECO set to set 1.1
===========================

Release 1.1 (``make spares``, ``eco/spares.tcl``) adds spare cells and decap to the ECO layout in
its base layers. Every cell, macro, pin, clock-tree cell and supply strap of the ECO stays where
it is. The sign-off's ``frozen`` check confirms that only the spares were added (2,178 cells)
and that no cell moved, and 978 nets were routed again around them. Timing and power, from the
sign-off runs r10 (ECO) and r11 (1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO set (r10)
     - Set 1.1 (r11)
   * - Setup slack, func, slow / typical / fast
     - +0.555 / +2.658 / +3.184 ns
     - +0.555 / +2.658 / +3.183 ns
   * - Hold slack, func, slow / typical / fast
     - +0.209 / +0.128 / +0.063 ns
     - +0.210 / +0.129 / +0.063 ns
   * - Power on the workload (clock tree)
     - 252.2 mW (37.6 mW)
     - 253.1 mW (37.7 mW)
   * - Cell area, placed cells
     - 2.354 mm2, 140,671
     - 2.381 mm2, 142,849
   * - Wire length
     - 7.37 m
     - 7.40 m
   * - ``clk`` insertion at the registers, slow (mean and range)
     - 2.351 (2.280 to 2.511) ns
     - 2.353 (2.281 to 2.511) ns

The registers' insertion delays of 1.1 equal the ECO's within 1 ps at every corner, for ``pclk``
too, so the clock table above holds for set 1.1. The sign-off's clock skew of 1.1 (0.845 ns)
comes from 14 spare flops, which are sinks of leaves that also clock a clock gate and arrive
0.5 to 0.85 ns early. They time no path.

Spare cells
-----------

The 121 clusters stand on a staggered grid over the rows, in the centre band, in the channels
between the macro rows and in the gaps at the rows' east ends, so that every logic cell lies
within 147 um of a cluster's centre. ``doc/images/kpd_floorplan.png`` marks them. Each holds
one ``sg13g2_sdfrbp_1``, two ``sg13g2_inv_2``, one ``sg13g2_inv_4``, one each of
``sg13g2_buf_2`` and ``sg13g2_buf_4``, two each of ``sg13g2_nand2_1`` and ``sg13g2_nor2_1``, one
each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xnor2_1`` and ``sg13g2_mux2_1``, and
four ``sg13g2_tielo``. Instances are named ``spare_cNNN_gKK`` (``g00`` is the flop) and
``spare_cNNN_tieK``, and their tie nets ``spare_cNNN_lowK``. Spares are ``dont_touch`` in the
database. The chip's own tools must keep them too: no spare has a connected output, so an
optimizer would otherwise remove them.

Every spare input is tied low except the flop's clock. The flop stands beside a ``clk`` or
``pclk`` leaf with room, median 62 um and at most 283 um from its cluster, and holds 0 with its
reset tied low. The flops of clusters 015, 027, 028, 029, 034, 056, 073, 074, 077, 079, 083,
089, 115 and 116 sit on leaves that also clock a clock gate, which run ahead of the registers,
and a change that uses one of them must move its clock. The procedure below does so. No spare
flop is on a scan chain.

Decap and fill
--------------

71,803 decap cells (53,613 ``sg13g2_decap_8`` and 18,190 ``sg13g2_decap_4``) cover 0.813 mm2
and add 2,227 pF between VDD and VSS (35.46 and 17.92 fF a cell at 1.2 V, from the kit's typical
models). That is 1.6 times the switched capacitance of the workload (1.374 nF a cycle at
252 mW). 29,034 ``sg13g2_fill_2`` and 30,376 ``sg13g2_fill_1`` fill the gaps that take no decap.
The layout still has no metal fill, which is left to the chip.

A metal-only change
-------------------

A functional fix after the base layers are fixed follows ``eco/metal_fix.tcl``, which works on a
copy of the 1.1 database and changes wires and vias only:

1. Synthesize the changed RTL and find the registers whose fan-in differs. Write down the gates
   that the new logic needs, near the registers it feeds.
2. Take the gates from the clusters nearest to those registers, using only spares whose outputs
   are open and whose inputs are still on their cluster's tie nets. The script names the
   clusters by the mean place of a unit's registers (``clock u_apb_regs.*``).
3. Move each used input from its tie net to the new logic, and each used output to its load.
   A spare flop keeps its leaf if that leaf carries the right clock to registers alone, else its
   clock moves to the nearest such leaf with fewer than eight sinks. Its reset moves from the
   tie to the reset net of the register it works beside. ``SCE`` and ``SCD`` stay tied, so the
   new flop is not scanned.
4. Remove the wires of every net whose pins changed and route them in an incremental global and
   detailed route. Fill and decap stay.
5. Sign the copy off with a configuration that keeps ``base_layers`` against the 1.1 DEF
   (``signoff/kpd_spares_trial.toml``), and run the whole sign-off and the equivalence with the
   new RTL before release.

``make metal_fix`` runs the change list ``eco/trial_fix.txt`` (``FIX_CHANGES`` names another),
and ``make metal_fix_compare`` lists the nets and layers whose wiring differs. The trial on a copy
of 1.1 put inverter pairs from spare inverters ahead of a lane 0 register, a merger register and
an APB register, and moved one spare flop from ``clk`` to ``pclk`` with an APB reset. It rerouted
15 nets on Metal1 to Metal5 and Via1 to Via4 in 19 seconds, slack stayed at +0.492 ns setup and
+0.062 ns hold in the stage's own timing, and ``signoff run --only
frozen,routing,antenna,slack,equiv`` passed with ``base_layers`` unchanged (runs/r12).

From set 1.1 to set 2.0
=======================

Release 2.0 (``make gated_route``, ``flow/gated/``) is a new layout of the same RTL on the
updated kit, with 871 clock gates that synthesis inferred on the enables of the quiet registers
(``doc/plan.rst``, "Clock gating"). To the chip it is a drop-in for 1.1: the die, the pins and
their order, the keep-out, the 14 macros and the supply straps are 1.1's, which the sign-off's
``frozen`` check holds against 1.1's DEF and ``make check_gated_macros`` against its macros. The
abstract LEF has 1.1's pins, shapes and layers. It differs from 1.1's in two ways that the
chip's tools read: the pins' antenna figures, which follow the new wiring inside, and the short
wire pieces along the block's edges that the abstract lists as obstructions on Metal2 to
Metal4 (718 rectangles against 643). ``make gated_route_trial`` runs the routing trial above on
the 2.0 abstract: the 207 pin nets routed with 0 router violations, and with one pin moved
5 um inwards (``make test_gated_route_trial``) the trial failed with 1 violation. Everything else is new: the netlist, the SPEF, the GDS,
the Liberty models, the scan chains and the spare list. The chip must take the whole set 2.0
(``make views_gated``, ``build/gated/views``) and make its scan patterns again. Set 2.0 is the
one that the release run r18 (``make signoff`` on commit f187bff) built and signed off; its
hashes are in ``runs/r18_views_kpd_gated.tsv``, and ``make check_release_2_0`` holds a rebuilt
set to them (a GDS without its write dates).

Timing and power, from the whole sign-off runs r11 (1.1) and r15 (2.0); the release runs r12
and r18 gave the same figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Set 1.1 (r11)
     - Set 2.0 (r15)
   * - Setup slack, func, slow / typical / fast
     - +0.555 / +2.658 / +3.183 ns
     - +0.674 / +2.607 / +3.196 ns
   * - Hold slack, func, slow / typical / fast
     - +0.210 / +0.129 / +0.063 ns
     - +0.221 / +0.120 / +0.048 ns
   * - Power on the workload (clock tree)
     - 253.1 mW (37.7 mW)
     - 216.2 mW (32.3 mW)
   * - Cell area, placed cells
     - 2.381 mm2, 142,849
     - 2.294 mm2, 130,315
   * - Wire length
     - 7.40 m
     - 7.27 m
   * - ``clk`` insertion at the registers, slow (mean and range)
     - 2.353 (2.281 to 2.511) ns
     - 2.281 (2.199 to 2.405) ns
   * - ``clk`` insertion, fast
     - 1.060 (1.008 to 1.162) ns, the ECO's
     - 1.033 (0.970 to 1.101) ns
   * - ``pclk`` insertion, slow / fast
     - 1.015 / 0.474 ns, the ECO's
     - 1.678 / 0.762 ns
   * - Port skew, clock skew, clock slew
     - 0.094 ns, 0.845 ns, 88 ps
     - 0.118 ns, 0.206 ns, 61 ps
   * - Static IR drop
     - 0.15%
     - 0.22%
   * - Decap
     - 71,803 cells, 2,227 pF
     - 81,676 cells, 2,605 pF

The chip's tree must balance against the new insertion delay. ``clk`` arrives about 70 ps
earlier than in 1.1 at the slow corner, and ``pclk`` about 660 ps later, since its tree now runs
through the shadow registers' gates. The typical corner gives 1.486 ns for ``clk`` and 1.091 ns
for ``pclk`` (``scripts/timing_summary.py insertion`` on the sign-off run of r15).

The spare clusters of 2.0 have the mix, ties, names and reach of 1.1 (``kpd_spares.tsv`` in the
set): 118 clusters, every logic cell within 147.7 um of a cluster's centre. Their places are new.
Every spare flop is clocked by ``clk`` from a leaf that clocks registers only, with the
registers around it (``make check_gated_spare_clocks``), so none of 1.1's early spare flops
remains. A flop stands by the nearest free register, median 67 um and at most 312 um from its
cluster, and the farthest logic cell lies 351 um from a spare flop. The metal-only procedure of
1.1 (``eco/metal_fix.tcl``) applies unchanged to a copy of the 2.0 database, but it has been
tried on 1.1 only.

From set 2.0 to set 2.1
=======================

Release 2.1 (``make irq_fix``, ``doc/plan.rst`` "Done interrupts") is 2.0 with one change of
function, made in metal only: ``COMMIT_DONE``, ``SNAP_DONE`` and ``irq`` are set at the first
``pclk`` edge at which the matching busy bit reads 0, two to three cycles later than in 2.0, so
a shadow write, commit or snapshot whose setup cycle comes after ``irq`` rises is accepted. Ten
spare cells of clusters 044 and 045 carry the change, and only wires and vias differ from 2.0.

What stays
----------

The abstract LEF equals set 2.0's byte for byte (``make check_irq_fix_abstract``), so the
die, pins, pin order, keep-out, obstructions, antenna figures and supply straps are 2.0's. No cell
is added, moved, removed or resized, and the base layers are 2.0's: the sign-off's ``frozen``
check holds ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` against 2.0's
DEF, and ``scripts/compare_gds_layers.py`` finds no difference on any layer below Metal2
(``make irq_fix_masks``).

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change
   * - Masks
     - Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3 and Via4 are made again. Metal1 and every
       layer below it, and TopMetal1, TopMetal2 and their vias, are 2.0's masks
   * - Netlist
     - ten spares rewired and 33 nets rerouted; the two wait flops are ``spare_c044_g00`` and
       ``spare_c045_g00`` (Q nets ``u_apb_regs.commit_wait`` and ``u_apb_regs.snapshot_wait``)
   * - SPEF and timing models
     - the rerouted nets only; the worst paths of the block are 2.0's
   * - Scan
     - chain 15 (``pclk``) has 445 flops, two more than in 2.0; chains 0 to 14 are 2.0's. The
       chip's patterns for chain 15 must be made again; the set holds the order
       (``kpd_scan.tsv``)
   * - Spare list
     - ``kpd_spares.tsv`` less the ten spares taken
   * - Handshake latency
     - ``COMMIT_DONE``, ``SNAP_DONE`` and ``irq`` two to three ``pclk`` cycles later than in 2.0
       (``doc/interface.rst``)

Set 2.1 (``make views_irq_fix``, ``build/irq_fix/views``) holds the files of set 2.0 written from
the 2.1 database, and ``kpd_scan.tsv``, the scan order (chain, position, flop, its clock net and
whether the hop into it inverts), which ``make check_irq_fix_scan_order`` reads back against the
netlist. Timing and power from the whole sign-off r20, beside 2.0's r17:

.. list-table::
   :header-rows: 1

   * - Figure
     - Set 2.0 (r17)
     - Set 2.1 (r20)
   * - Setup slack, func, slow; hold slack, func, fast
     - +0.674 ns; +0.048 ns
     - +0.674 ns; +0.048 ns
   * - Power on the workload
     - 216.2 mW
     - 216.2 mW
   * - ``clk`` insertion at the registers, slow / fast (mean)
     - 2.281 / 1.033 ns
     - 2.281 / 1.033 ns
   * - ``pclk`` insertion, slow / fast (mean)
     - 1.678 / 0.762 ns
     - 1.679 / 0.762 ns
   * - Port skew, clock skew, clock slew
     - 0.118 ns, 0.206 ns, 61 ps
     - 0.118 ns, 0.206 ns, 63 ps
   * - Wire length
     - 7,269,259 um
     - 7,270,981 um

The release run r23 (``make signoff`` on a clean clone) rebuilt set 2.1 with the same 14 views
as the working build, and ``runs/r23_views_kpd_irq_fix.tsv`` holds their hashes (``make
check_release_2_1``). Its own sign-off of 2.1 failed for want of inputs that ``make signoff`` did
not build; with that fixed, the sign-off with ``--release`` on r23's database passed (31 checks,
r24). ``make signoff`` must still end whole on the fixed commit before 2.1 is released, and 2.0
stays the set for tape-out until it has.

A driver for 2.0 and 2.1
------------------------

On 2.1 the interrupt handler can write the next configuration, or start the next snapshot, at
once. One driver serves both releases if it reads ``CTRL`` after ``COMMIT_DONE`` or ``SNAP_DONE``
and waits until the busy bit is 0 before the next write, as 2.0 needs: on 2.1 the first read
already returns 0, so the loop costs one read. A driver that instead retries a write refused with
``PSLVERR`` also works on both. A driver written for 2.1 alone, which writes at once, gets
``PSLVERR`` on 2.0. ``ID`` is the same in both releases, so the driver cannot tell them apart
from the block itself.
