name,figure,value
grodno_pimc,bench_cycles,41603
grodno_pimc,bench_output_msps,7.6805
grodno_pimc,bench_ref_latency_cycles,18
grodno_pimc,bench_rx_latency_cycles,3
grodno_pimc,cell_area_um2,1.79319e+06
grodno_pimc,core_area_um2,7.53821e+06
grodno_pimc,die_area_um2,7.56583e+06
grodno_pimc,excepted_endpoints,6970
grodno_pimc,exceptions,17
grodno_pimc,hold_slack_ns,0.003167
grodno_pimc,max_delays_ns,8
grodno_pimc,period_ns,8.68
grodno_pimc,power_mw,84.5917
grodno_pimc,setup_slack_ns,0.190338
grodno_pimc,synth_cells,169742
grodno_pimc,timed_endpoints,55474
grodno_pimc,wire_length_um,7.05475e+06
