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
kpd_eco,bench_lanes,2
kpd_eco,bench_steady_end_ns,178738
kpd_eco,bench_steady_start_ns,18113
kpd_eco,bench_tile_cycles,2048
kpd_eco,cell_area_um2,2.35388e+06
kpd_eco,core_area_um2,5.51043e+06
kpd_eco,die_area_um2,5.58307e+06
kpd_eco,excepted_endpoints,1588
kpd_eco,exceptions,12
kpd_eco,hold_slack_ns,0.062952
kpd_eco,lane_cycles_per_tile,4096
kpd_eco,max_delays_ns,7.843
kpd_eco,period_ns,7.843
kpd_eco,power_mw,252.239
kpd_eco,setup_slack_ns,0.554566
kpd_eco,synth_cells,122520
kpd_eco,timed_endpoints,73816
kpd_eco,wire_length_um,7.36667e+06
kpd_gated,bench_lanes,2
kpd_gated,bench_steady_end_ns,178738
kpd_gated,bench_steady_start_ns,18113
kpd_gated,bench_tile_cycles,2048
kpd_gated,cell_area_um2,2.29357e+06
kpd_gated,core_area_um2,5.51043e+06
kpd_gated,die_area_um2,5.58307e+06
kpd_gated,excepted_endpoints,1588
kpd_gated,exceptions,12
kpd_gated,hold_slack_ns,0.048332
kpd_gated,lane_cycles_per_tile,4096
kpd_gated,max_delays_ns,7.843
kpd_gated,period_ns,7.843
kpd_gated,power_mw,216.22
kpd_gated,setup_slack_ns,0.673806
kpd_gated,synth_cells,109852
kpd_gated,timed_endpoints,75498
kpd_gated,wire_length_um,7.26926e+06
kpd_irq_fix,bench_lanes,2
kpd_irq_fix,bench_steady_end_ns,178738
kpd_irq_fix,bench_steady_start_ns,18113
kpd_irq_fix,bench_tile_cycles,2048
kpd_irq_fix,cell_area_um2,2.29357e+06
kpd_irq_fix,core_area_um2,5.51043e+06
kpd_irq_fix,die_area_um2,5.58307e+06
kpd_irq_fix,excepted_endpoints,1588
kpd_irq_fix,exceptions,12
kpd_irq_fix,hold_slack_ns,0.048332
kpd_irq_fix,lane_cycles_per_tile,4096
kpd_irq_fix,max_delays_ns,7.843
kpd_irq_fix,period_ns,7.843
kpd_irq_fix,power_mw,216.214
kpd_irq_fix,setup_slack_ns,0.673806
kpd_irq_fix,synth_cells,109864
kpd_irq_fix,timed_endpoints,75510
kpd_irq_fix,wire_length_um,7.27098e+06
kpd_spares,bench_lanes,2
kpd_spares,bench_steady_end_ns,178738
kpd_spares,bench_steady_start_ns,18113
kpd_spares,bench_tile_cycles,2048
kpd_spares,cell_area_um2,2.38132e+06
kpd_spares,core_area_um2,5.51043e+06
kpd_spares,die_area_um2,5.58307e+06
kpd_spares,excepted_endpoints,1588
kpd_spares,exceptions,12
kpd_spares,hold_slack_ns,0.062987
kpd_spares,lane_cycles_per_tile,4096
kpd_spares,max_delays_ns,7.843
kpd_spares,period_ns,7.843
kpd_spares,power_mw,253.069
kpd_spares,setup_slack_ns,0.555062
kpd_spares,synth_cells,122520
kpd_spares,timed_endpoints,73816
kpd_spares,wire_length_um,7.39704e+06
