name,figure,value
beam_port,bench_beam_samples_per_kcycle,500
beam_port,bench_cycles,3207
beam_port,bench_steady_from_ns,8051
beam_port,bench_steady_to_ns,22596
beam_port,cell_area_um2,808892
beam_port,core_area_um2,1.5848e+06
beam_port,die_area_um2,1.60458e+06
beam_port,excepted_endpoints,0
beam_port,exceptions,1
beam_port,hold_slack_ns,0.06474
beam_port,period_ns,7.2727
beam_port,power_mw,69.4454
beam_port,setup_slack_ns,0.073682
beam_port,synth_cells,40892
beam_port,timed_endpoints,31247
beam_port,wire_length_um,2.22043e+06
channelizer,bench_beam_samples_per_kcycle,500
channelizer,bench_cycles,3207
channelizer,bench_steady_from_ns,8051
channelizer,bench_steady_to_ns,22596
channelizer,cell_area_um2,319656
channelizer,core_area_um2,8.64285e+06
channelizer,die_area_um2,8.68811e+06
channelizer,excepted_endpoints,32
channelizer,exceptions,3
channelizer,hold_slack_ns,0.076105
channelizer,max_delays_ns,46.8327
channelizer,period_ns,7.2727
channelizer,power_mw,314.601
channelizer,setup_slack_ns,0.667171
channelizer,synth_cells,11965
channelizer,timed_endpoints,13937
channelizer,wire_length_um,1.36863e+06
channelizer_clear_status,bench_beam_samples_per_kcycle,500
channelizer_clear_status,bench_cycles,3207
channelizer_clear_status,bench_steady_from_ns,8051
channelizer_clear_status,bench_steady_to_ns,22596
channelizer_clear_status,cell_area_um2,320292
channelizer_clear_status,core_area_um2,8.64285e+06
channelizer_clear_status,die_area_um2,8.68811e+06
channelizer_clear_status,excepted_endpoints,32
channelizer_clear_status,exceptions,3
channelizer_clear_status,hold_slack_ns,0.052009
channelizer_clear_status,max_delays_ns,46.8327
channelizer_clear_status,period_ns,7.2727
channelizer_clear_status,power_mw,314.676
channelizer_clear_status,setup_slack_ns,0.666081
channelizer_clear_status,synth_cells,11977
channelizer_clear_status,timed_endpoints,13957
channelizer_clear_status,wire_length_um,1.37864e+06
