# kpd, scan shift mode

# Clocks: the tester drives both clock ports at 20 MHz
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.8 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Mode: scan shift
# scan_en selects the scan data of every flip-flop and holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]
# scan_mode hands the reset pins straight to the registers, past the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.050 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets: the tester's 10 ns in and out, from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Core-clock ports and chains 0 to 14
set core_inputs [get_ports {rst_n pix_tdata[*] pix_tvalid pix_tlast pix_tuser kp_tready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {pix_tready kp_tdata[*] kp_tvalid kp_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# APB ports and chain 15
set apb_inputs [get_ports {presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[15]}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Clock domain crossings
# No chain crosses between clk and pclk, and the functional crossings end in
# synchronizers as in functional mode, so they keep the same setup bound and
# no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 7.843
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 7.843
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
