# kpd, functional mode

# Clocks
create_clock -name clk -period 7.843 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 25.0 [get_ports pclk]
set_clock_uncertainty -setup 0.8 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Mode: scan off
# scan_en and scan_mode are tied low by the chip in functional operation.
set_case_analysis 0 [get_ports scan_en]
# scan_mode low keeps both reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports pix_tready]
set_load 0.050 [get_ports {kp_tdata[*] kp_tvalid kp_tlast}]
set_load 0.050 [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_load 0.050 [get_ports {scan_out[*]}]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Pixel stream
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$core_clock -max 3.1 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs
set_output_delay {*}$core_clock -max 3.1 [get_ports pix_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports pix_tready]

# Keypoint stream
set keypoint_outputs [get_ports {kp_tdata[*] kp_tvalid kp_tlast}]
set_input_delay {*}$core_clock -max 3.5 [get_ports kp_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports kp_tready]
set_output_delay {*}$core_clock -max 3.5 $keypoint_outputs
set_output_delay {*}$core_clock -min 0.0 $keypoint_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_clock -max 11.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 11.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Resets and scan ports, at 40% of their clock
# Chains 0 to 14 hold clk registers and chain 15 the pclk registers.
set core_test_inputs [get_ports {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 3.2 $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_output_delay {*}$core_clock -max 3.2 $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs
set_input_delay {*}$apb_clock -max 10.0 [get_ports {presetn scan_in[15]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {presetn scan_in[15]}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[15]}]

# Clock domain crossings
# Every clk/pclk path ends in a two-flop synchronizer or in data that one
# qualifies, so hold is meaningless across it. Setup is bounded to one clk
# period, which keeps the bits of a word within the synchronizer's window.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 7.843
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status snapshots and the commit acknowledge cross back the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 7.843
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
