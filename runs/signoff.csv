name,figure,value
beam_port,bench_beam_samples_per_kcycle,500
beam_port,bench_cycles,3207
beam_port,bench_steady_from_ns,8051
beam_port,bench_steady_to_ns,22596
beam_port,cell_area_um2,817059
beam_port,core_area_um2,1.5848e+06
beam_port,die_area_um2,1.60458e+06
beam_port,excepted_endpoints,0
beam_port,exceptions,1
beam_port,hold_slack_ns,0.067235
beam_port,period_ns,7.2727
beam_port,power_mw,65.9222
beam_port,setup_slack_ns,0.083713
beam_port,synth_cells,38087
beam_port,timed_endpoints,32176
beam_port,wire_length_um,2.32034e+06
beam_port_clear_flags,bench_beam_samples_per_kcycle,500
beam_port_clear_flags,bench_cycles,3207
beam_port_clear_flags,bench_steady_from_ns,8051
beam_port_clear_flags,bench_steady_to_ns,22596
beam_port_clear_flags,cell_area_um2,827911
beam_port_clear_flags,core_area_um2,1.5848e+06
beam_port_clear_flags,die_area_um2,1.60458e+06
beam_port_clear_flags,excepted_endpoints,0
beam_port_clear_flags,exceptions,1
beam_port_clear_flags,hold_slack_ns,0.083409
beam_port_clear_flags,period_ns,7.2727
beam_port_clear_flags,power_mw,70.4887
beam_port_clear_flags,setup_slack_ns,0.118042
beam_port_clear_flags,synth_cells,39963
beam_port_clear_flags,timed_endpoints,31576
beam_port_clear_flags,wire_length_um,2.27691e+06
channelizer,bench_beam_samples_per_kcycle,500
channelizer,bench_cycles,3207
channelizer,bench_steady_from_ns,8051
channelizer,bench_steady_to_ns,22596
channelizer,cell_area_um2,354343
channelizer,core_area_um2,8.64285e+06
channelizer,die_area_um2,8.68811e+06
channelizer,excepted_endpoints,32
channelizer,exceptions,3
channelizer,hold_slack_ns,0.060052
channelizer,max_delays_ns,46.8327
channelizer,period_ns,7.2727
channelizer,power_mw,303.118
channelizer,setup_slack_ns,0.886223
channelizer,synth_cells,11980
channelizer,timed_endpoints,14476
channelizer,wire_length_um,1.48531e+06
channelizer_clear_flags,bench_beam_samples_per_kcycle,500
channelizer_clear_flags,bench_cycles,3207
channelizer_clear_flags,bench_steady_from_ns,8051
channelizer_clear_flags,bench_steady_to_ns,22596
channelizer_clear_flags,cell_area_um2,358535
channelizer_clear_flags,core_area_um2,8.64285e+06
channelizer_clear_flags,die_area_um2,8.68811e+06
channelizer_clear_flags,excepted_endpoints,32
channelizer_clear_flags,exceptions,3
channelizer_clear_flags,hold_slack_ns,0.058169
channelizer_clear_flags,max_delays_ns,46.8327
channelizer_clear_flags,period_ns,7.2727
channelizer_clear_flags,power_mw,321.697
channelizer_clear_flags,setup_slack_ns,0.650191
channelizer_clear_flags,synth_cells,11980
channelizer_clear_flags,timed_endpoints,14467
channelizer_clear_flags,wire_length_um,1.53709e+06
