name,figure,value
kpd,bench_lanes,2
kpd,bench_steady_end_ns,178738
kpd,bench_steady_start_ns,18113
kpd,bench_tile_cycles,2048
kpd,cell_area_um2,2.29821e+06
kpd,core_area_um2,5.51043e+06
kpd,die_area_um2,5.58307e+06
kpd,excepted_endpoints,1588
kpd,exceptions,12
kpd,hold_slack_ns,0.051659
kpd,lane_cycles_per_tile,4096
kpd,max_delays_ns,7.843
kpd,period_ns,7.843
kpd,power_mw,247.967
kpd,setup_slack_ns,0.542201
kpd,synth_cells,122520
kpd,timed_endpoints,73816
kpd,wire_length_um,7.31746e+06
