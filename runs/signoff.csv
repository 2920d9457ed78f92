name,figure,value
mf_tile,bench_beat_to_first_record,157
mf_tile,bench_beat_to_last_record,164
mf_tile,bench_bytes_per_kcycle,1000
mf_tile,bench_cycles,4096
mf_tile,bench_record_spread_cycles,7
mf_tile,bench_tile_bytes,16
mf_tile,bench_virus_from_ns,4081
mf_tile,bench_virus_to_ns,4927
mf_tile,bench_workload_from_ns,1181
mf_tile,bench_workload_to_ns,5048
mf_tile,cell_area_um2,3727.62
mf_tile,core_area_um2,6611.39
mf_tile,die_area_um2,6979.65
mf_tile,excepted_endpoints,0
mf_tile,exceptions,4
mf_tile,hold_slack_ns,0.00456
mf_tile,period_ns,0.943
mf_tile,power_mw,26.5009
mf_tile,setup_slack_ns,0.009873
mf_tile,synth_cells,25011
mf_tile,timed_endpoints,12344
mf_tile,wire_length_um,153685
