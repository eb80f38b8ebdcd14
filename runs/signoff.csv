name,figure,value
godollo_bhs,bench_cycles,8619
godollo_bhs,bench_dark_end_ns,43450
godollo_bhs,bench_dark_start_ns,24700
godollo_bhs,bench_dwell_end_ns,24075
godollo_bhs,bench_dwell_start_ns,2425
godollo_bhs,bench_header_latency_cycles,7
godollo_bhs,bench_hop_latency_cycles,0
godollo_bhs,bench_samples_per_cycle,2
godollo_bhs,cell_area_um2,1.94997e+06
godollo_bhs,core_area_um2,3.85345e+06
godollo_bhs,die_area_um2,4.02896e+06
godollo_bhs,excepted_endpoints,12
godollo_bhs,exceptions,8
godollo_bhs,hold_slack_ns,0.117767
godollo_bhs,max_delays_ns,18.75
godollo_bhs,period_ns,6.25
godollo_bhs,power_mw,234.835
godollo_bhs,setup_slack_ns,0.243211
godollo_bhs,synth_cells,94892
godollo_bhs,timed_endpoints,95353
godollo_bhs,wire_length_um,4.89314e+06
godollo_bhs_lp,bench_cycles,8619
godollo_bhs_lp,bench_dark_end_ns,43450
godollo_bhs_lp,bench_dark_start_ns,24700
godollo_bhs_lp,bench_dwell_end_ns,24075
godollo_bhs_lp,bench_dwell_start_ns,2425
godollo_bhs_lp,bench_header_latency_cycles,7
godollo_bhs_lp,bench_hop_latency_cycles,0
godollo_bhs_lp,bench_samples_per_cycle,2
godollo_bhs_lp,cell_area_um2,1.60817e+06
godollo_bhs_lp,core_area_um2,3.85345e+06
godollo_bhs_lp,die_area_um2,4.02896e+06
godollo_bhs_lp,excepted_endpoints,12
godollo_bhs_lp,exceptions,8
godollo_bhs_lp,hold_slack_ns,0.109219
godollo_bhs_lp,max_delays_ns,18.75
godollo_bhs_lp,period_ns,6.25
godollo_bhs_lp,power_mw,169.899
godollo_bhs_lp,setup_slack_ns,0.144865
godollo_bhs_lp,synth_cells,83275
godollo_bhs_lp,timed_endpoints,72557
godollo_bhs_lp,wire_length_um,4.55448e+06
godollo_bhs_strobe,bench_cycles,8619
godollo_bhs_strobe,bench_dark_end_ns,43450
godollo_bhs_strobe,bench_dark_start_ns,24700
godollo_bhs_strobe,bench_dwell_end_ns,24075
godollo_bhs_strobe,bench_dwell_start_ns,2425
godollo_bhs_strobe,bench_header_latency_cycles,7
godollo_bhs_strobe,bench_hop_latency_cycles,0
godollo_bhs_strobe,bench_samples_per_cycle,2
godollo_bhs_strobe,cell_area_um2,1.95015e+06
godollo_bhs_strobe,core_area_um2,3.85345e+06
godollo_bhs_strobe,die_area_um2,4.02896e+06
godollo_bhs_strobe,excepted_endpoints,12
godollo_bhs_strobe,exceptions,8
godollo_bhs_strobe,hold_slack_ns,0.117809
godollo_bhs_strobe,max_delays_ns,18.75
godollo_bhs_strobe,period_ns,6.25
godollo_bhs_strobe,power_mw,234.841
godollo_bhs_strobe,setup_slack_ns,0.243027
godollo_bhs_strobe,synth_cells,95155
godollo_bhs_strobe,timed_endpoints,95353
godollo_bhs_strobe,wire_length_um,4.89855e+06
godollo_bhs_v2,bench_cycles,8619
godollo_bhs_v2,bench_dark_end_ns,43450
godollo_bhs_v2,bench_dark_start_ns,24700
godollo_bhs_v2,bench_dwell_end_ns,24075
godollo_bhs_v2,bench_dwell_start_ns,2425
godollo_bhs_v2,bench_header_latency_cycles,7
godollo_bhs_v2,bench_hop_latency_cycles,0
godollo_bhs_v2,bench_samples_per_cycle,2
godollo_bhs_v2,cell_area_um2,1.61465e+06
godollo_bhs_v2,core_area_um2,3.39474e+06
godollo_bhs_v2,die_area_um2,3.55958e+06
godollo_bhs_v2,excepted_endpoints,12
godollo_bhs_v2,exceptions,8
godollo_bhs_v2,hold_slack_ns,0.111953
godollo_bhs_v2,max_delays_ns,18.75
godollo_bhs_v2,period_ns,6.25
godollo_bhs_v2,power_mw,169.649
godollo_bhs_v2,setup_slack_ns,0.254395
godollo_bhs_v2,synth_cells,83275
godollo_bhs_v2,timed_endpoints,72557
godollo_bhs_v2,wire_length_um,4.4704e+06
godollo_bhs_v21,bench_cycles,8619
godollo_bhs_v21,bench_dark_end_ns,43450
godollo_bhs_v21,bench_dark_start_ns,24700
godollo_bhs_v21,bench_dwell_end_ns,24075
godollo_bhs_v21,bench_dwell_start_ns,2425
godollo_bhs_v21,bench_header_latency_cycles,7
godollo_bhs_v21,bench_hop_latency_cycles,0
godollo_bhs_v21,bench_samples_per_cycle,2
godollo_bhs_v21,cell_area_um2,1.61465e+06
godollo_bhs_v21,core_area_um2,3.39474e+06
godollo_bhs_v21,die_area_um2,3.55958e+06
godollo_bhs_v21,excepted_endpoints,12
godollo_bhs_v21,exceptions,8
godollo_bhs_v21,hold_slack_ns,0.111953
godollo_bhs_v21,max_delays_ns,18.75
godollo_bhs_v21,period_ns,6.25
godollo_bhs_v21,power_mw,169.65
godollo_bhs_v21,setup_slack_ns,0.254381
godollo_bhs_v21,synth_cells,83437
godollo_bhs_v21,timed_endpoints,72557
godollo_bhs_v21,wire_length_um,4.47157e+06
godollo_bhs_v22,bench_cycles,8735
godollo_bhs_v22,bench_dark_end_ns,43712.5
godollo_bhs_v22,bench_dark_start_ns,24962.5
godollo_bhs_v22,bench_dwell_end_ns,24337.5
godollo_bhs_v22,bench_dwell_start_ns,2687.5
godollo_bhs_v22,bench_header_latency_cycles,7
godollo_bhs_v22,bench_hop_latency_cycles,0
godollo_bhs_v22,bench_samples_per_cycle,2
godollo_bhs_v22,cell_area_um2,1.61218e+06
godollo_bhs_v22,core_area_um2,3.39474e+06
godollo_bhs_v22,die_area_um2,3.55958e+06
godollo_bhs_v22,excepted_endpoints,12
godollo_bhs_v22,exceptions,8
godollo_bhs_v22,hold_slack_ns,0.115478
godollo_bhs_v22,max_delays_ns,18.75
godollo_bhs_v22,period_ns,6.25
godollo_bhs_v22,power_mw,169.39
godollo_bhs_v22,setup_slack_ns,0.213879
godollo_bhs_v22,synth_cells,83513
godollo_bhs_v22,timed_endpoints,72635
godollo_bhs_v22,wire_length_um,4.37701e+06
