# Metal-only change of release 2.1 on the 2.0 database. Each row connects
# one pin to one net. A net that 2.0 has must be driven by the named cell,
# and a new net is marked '-'. Names are the database's.
handshake	instance	pin	net	driver
commit	spare_c044_g00	CLK	clknet_leaf_19_pclk	clkbuf_leaf_19_pclk
commit	spare_c044_g00	RESET_B	net25678	rebuffer25678
commit	spare_c044_g00	D	u_apb_regs.commit_wait_next	-
commit	spare_c044_g00	Q	u_apb_regs.commit_wait	-
commit	spare_c044_g00	Q_N	u_apb_regs.commit_wait_n	-
commit	spare_c044_g00	SCE	net22812	rebuffer22812
commit	spare_c044_g00	SCD	_000191_	u_cfg_cdc.u_commit_busy_sync.data_out$_DFF_PP1_
commit	u_cfg_cdc.commit_ack_seen$_DFF_PP1_	SCD	u_apb_regs.commit_wait	-
commit	spare_c044_g06	A	u_apb_regs.commit_wait	-
commit	spare_c044_g06	B	_015317_	_107407_
commit	spare_c044_g06	Y	u_apb_regs.commit_hold_n	-
commit	spare_c044_g07	A	_030676_	_122766_
commit	spare_c044_g07	B	u_apb_regs.commit_hold_n	-
commit	spare_c044_g07	Y	u_apb_regs.commit_wait_next	-
commit	spare_c044_g08	A	u_apb_regs.commit_wait_n	-
commit	spare_c044_g08	B	_015317_	_107407_
commit	spare_c044_g08	Y	u_apb_regs.commit_ready	-
commit	spare_c044_g01	A	u_apb_regs.commit_ready	-
commit	spare_c044_g01	Y	u_apb_regs.commit_ready_n	-
commit	_167297_	B	u_apb_regs.commit_ready_n	-
snapshot	spare_c045_g00	CLK	clknet_leaf_25_pclk	clkbuf_leaf_25_pclk
snapshot	spare_c045_g00	RESET_B	net25679	rebuffer25679
snapshot	spare_c045_g00	D	u_apb_regs.snapshot_wait_next	-
snapshot	spare_c045_g00	Q	u_apb_regs.snapshot_wait	-
snapshot	spare_c045_g00	Q_N	u_apb_regs.snapshot_wait_n	-
snapshot	spare_c045_g00	SCE	net22910	rebuffer22910
snapshot	spare_c045_g00	SCD	u_apb_regs.snap_keypoints\[8\]	u_apb_regs.snap_keypoints\[8\]$_DFFE_PP_
snapshot	u_apb_regs.snap_frames\[10\]$_DFFE_PP_	SCD	u_apb_regs.snapshot_wait	-
snapshot	spare_c045_g01	A	_015406_	_107496_
snapshot	spare_c045_g01	Y	u_apb_regs.snapshot_busy	-
snapshot	spare_c045_g10	A1	u_apb_regs.snapshot_wait	-
snapshot	spare_c045_g10	A2	u_apb_regs.snapshot_busy	-
snapshot	spare_c045_g10	B1	_015408_	_107498_
snapshot	spare_c045_g10	Y	u_apb_regs.snapshot_wait_next_n	-
snapshot	spare_c045_g02	A	u_apb_regs.snapshot_wait_next_n	-
snapshot	spare_c045_g02	Y	u_apb_regs.snapshot_wait_next	-
snapshot	spare_c045_g08	A	u_apb_regs.snapshot_wait_n	-
snapshot	spare_c045_g08	B	u_apb_regs.snapshot_busy	-
snapshot	spare_c045_g08	Y	u_apb_regs.snapshot_ready	-
snapshot	_167275_	B1	u_apb_regs.snapshot_ready	-
