// Release 2.1 in the names of 2.0's synthesis netlist: the same cells and
// connections as eco/irq_fix.tsv, with pclk and the register file's reset
// in place of their tree nets
  wire \u_apb_regs.commit_wait ;
  wire \u_apb_regs.commit_wait_n ;
  wire \u_apb_regs.commit_wait_next ;
  wire \u_apb_regs.commit_hold_n ;
  wire \u_apb_regs.commit_ready ;
  wire \u_apb_regs.commit_ready_n ;
  wire \u_apb_regs.snapshot_wait ;
  wire \u_apb_regs.snapshot_wait_n ;
  wire \u_apb_regs.snapshot_wait_next ;
  wire \u_apb_regs.snapshot_wait_next_n ;
  wire \u_apb_regs.snapshot_busy ;
  wire \u_apb_regs.snapshot_ready ;

  // commit
  sg13g2_dfrbpq_1 \u_apb_regs.commit_wait$_DFF_PP0_  (
    .Q(\u_apb_regs.commit_wait ),
    .CLK(pclk),
    .D(\u_apb_regs.commit_wait_next ),
    .RESET_B(_015772_)
  );
  sg13g2_inv_2 irq_fix_commit_wait_n (
    .Y(\u_apb_regs.commit_wait_n ),
    .A(\u_apb_regs.commit_wait )
  );
  sg13g2_nand2_1 irq_fix_commit_hold (
    .Y(\u_apb_regs.commit_hold_n ),
    .A(\u_apb_regs.commit_wait ),
    .B(_015317_)
  );
  sg13g2_nand2_1 irq_fix_commit_next (
    .Y(\u_apb_regs.commit_wait_next ),
    .A(_030676_),
    .B(\u_apb_regs.commit_hold_n )
  );
  sg13g2_nor2_1 irq_fix_commit_ready (
    .Y(\u_apb_regs.commit_ready ),
    .A(\u_apb_regs.commit_wait_n ),
    .B(_015317_)
  );
  sg13g2_inv_2 irq_fix_commit_ready_n (
    .Y(\u_apb_regs.commit_ready_n ),
    .A(\u_apb_regs.commit_ready )
  );

  // snapshot
  sg13g2_dfrbpq_1 \u_apb_regs.snapshot_wait$_DFF_PP0_  (
    .Q(\u_apb_regs.snapshot_wait ),
    .CLK(pclk),
    .D(\u_apb_regs.snapshot_wait_next ),
    .RESET_B(_015772_)
  );
  sg13g2_inv_2 irq_fix_snapshot_wait_n (
    .Y(\u_apb_regs.snapshot_wait_n ),
    .A(\u_apb_regs.snapshot_wait )
  );
  sg13g2_inv_2 irq_fix_snapshot_busy (
    .Y(\u_apb_regs.snapshot_busy ),
    .A(_015406_)
  );
  sg13g2_a21oi_1 irq_fix_snapshot_next_n (
    .Y(\u_apb_regs.snapshot_wait_next_n ),
    .A1(\u_apb_regs.snapshot_wait ),
    .A2(\u_apb_regs.snapshot_busy ),
    .B1(_015408_)
  );
  sg13g2_inv_2 irq_fix_snapshot_next (
    .Y(\u_apb_regs.snapshot_wait_next ),
    .A(\u_apb_regs.snapshot_wait_next_n )
  );
  sg13g2_nor2_1 irq_fix_snapshot_ready (
    .Y(\u_apb_regs.snapshot_ready ),
    .A(\u_apb_regs.snapshot_wait_n ),
    .B(\u_apb_regs.snapshot_busy )
  );
