===================
Integration notes
===================

``kpd`` is hardened as one flat block. The chip sees it through its pins, its supply straps
and the views listed below.

Placement in the chip
=====================

The block is about 2,776 x 2,007 um. Its north-east corner is left empty (350 x 350 um on every
layer) for the chip's process and temperature monitor, which the chip places there. The pixel
stream enters on the west edge, where the ISP abuts, and the keypoint stream leaves on the
east edge towards the descriptor engine. APB, interrupt, clocks, resets and scan are on the
south edge, east of the bottom macro row.

Supplies
========

The block's supply pins are its horizontal TopMetal2 straps (VDD and VSS). The chip straps to
them on TopMetal2. Signals use Metal1 to Metal5 only, so the chip may route over the block on
TopMetal1 and TopMetal2 between the straps. The static IR-drop limit of the specification (2%
per rail) is the block's own share. The chip's grid down to the TopMetal2 pins adds its own
drop on top, and the two shares must together meet the chip's budget.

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

Port budgets
============

Port delays are counted from the mean clock arrival at the block's registers. The block
assumes inputs driven by ``sg13g2_buf_4`` and the loads of the specification.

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
``pclk``. The SRAM macros are not scanned, and their BIST ports are tied inactive inside the
block.

Views
=====

The hand-off set is written by ``make views`` into ``build/flow/views`` from the routed
database, and ``make check_views`` reads it back.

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
     - the constraints of each mode, which source the sign-off command's ``sdc.tcl``
   * - ``kpd.views.txt``
     - each file with its size, SHA-256 and the command that made it

The timing models are written from the func constraints without their ``set_driving_cell``
lines, so the arcs start at an ideal input transition and the chip adds its own driver. They
leave out the clock-crossing exceptions, and their early and late tables differ by about 2 ps,
so the chip applies its own derates. ``check_views`` compares the slow and fast models: a
model written with both corners loaded gives the fast view the slow minimum period, and fails
it. The first views were written from the layout of commit 33a9897 (build/views/out): minimum
clk period 7.38 ns slow, 3.08 ns fast, clk to ``kp_tdata[0]`` at 50 fF 3.83 ns slow, 1.55 ns fast.
Whether a chip-level router reaches every pin of the abstract has not been tried.
