========================================
r01: first synthesis and the lane count
========================================

The whole RTL was synthesized at the slow corner with the functional constraints
(``make synth``, ``build/flow/results/synth``, commit c779a18), once with ``LANES`` = 2 and once
with ``LANES`` = 1 (``LANES=1``, its own build folder). Logic cells leave out buffers and tie
cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - All cells
     - Registers
     - Cell area (mm2)
     - Macros
     - Macro area (mm2)
   * - 2
     - 116,980
     - 122,420
     - 16,715
     - 1.822
     - 14
     - 1.510
   * - 1
     - 70,633
     - 74,875
     - 11,500
     - 1.162
     - 9
     - 1.028

Two lanes are 17,000 cells above the planned 100,000 and one lane is 29,000 below, so
``LANES`` stays at 2. Each lane is about 47,500 cells, of which about 5,000 are flip-flops.
The synthesis estimate met 7.843 ns with 0.20 ns to spare. Its latest path was a vertical
filter multiply in lane 1:

.. code-block:: text

   Note: [FLOW-040] 122434 cells, 16715 of them registers, area 3331858.1; the clock of 7.84 ns
   is met with 0.20 ns to spare, by an estimate of the layout

The cell area matches the plan's 1.8 mm2 estimate, so the outline keeps the planned width of
about 2,770 um and the height follows from 62% utilization.
