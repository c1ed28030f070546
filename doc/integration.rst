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

The hand-off set is the GDS, the LEF abstract, Liberty timing models at the slow, typical and
fast corners, the routed netlist, SPEF for each corner and the SDC of each mode, first for the
frozen block and then for the ECO on the updated kit. The layout flow reaches the GDS and the
routed netlist today (``make gds``). The make target for the full hand-off set is not written
yet, and the block is not signed off: ``README.md`` lists what is open.
