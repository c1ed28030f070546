==========================================
r06: first whole sign-off run, in progress
==========================================

The sign-off command ran whole on a copy of the r05 layout (``signoff run signoff/kpd.toml
-D layout=build/snap-r05 -j 8``, out build/signoff/r05-full, commit a4d4be4), both modes at
every corner. The session ended before it finished, so what follows is what it had printed by
then. It is not a sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage
     - pass
   * - structure
     - fail: 11 unread inputs (``apb_paddr[1:0]``, ``apb_penable`` and eight ``apb_pwdata`` bits)
       not listed. They are now listed under ``[[allow]]`` with their reasons, not yet rerun
   * - placement, equiv, grid, antenna, parasitics, electrical, corners
     - pass
   * - slack (42 items, func and shift, slow and fast), clocks, constrained, exceptions, sdc
     - pass
   * - power, routing, macros, gatesim (24 runs), ir, lvs
     - pass
   * - rtl
     - pass; 2,628 of 54,752 compare points (horizontal filter products) rest on 20,000 random
       cycles, not a proof
   * - mutants
     - pass, with six survivors listed below
   * - crossings, drc, goals, faults, record
     - not reached when the session ended

Surviving mutants, each of which needs a better test:

.. code-block:: text

   survivor 4 (all): rtl/kpd_hfilt.sv:68: u_hfilt.window[9] stuck at 0
   survivor 9 (all): rtl/kpd_apb_regs.sv:206: shadow_write stuck at 1 in 'shadow_write && is_kernel'
   survivor 27 (all): rtl/kpd_tile_sched.sv:265: tile_user stuck at 0 in 'if (consume)'
   survivor 103 (control): rtl/kpd_tile_sched.sv:379: tile_left[0] stuck at 1
   survivor 106 (control): rtl/kpd_merge.sv:308: 'emit_queue | emit_band' stuck at 1
   survivor 110 (control): rtl/kpd_detect.sv:92: lane 1 contrast_load stuck at 1

IR drop was judged with ideal supplies on the 74 VDD and 76 VSS TopMetal2 pin shapes, which
the note of the check states. The figures of this run were not read out before the session
ended.
