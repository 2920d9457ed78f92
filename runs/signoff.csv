name,figure,value
enschede_mf,bench_beat_to_first_record,157
enschede_mf,bench_beat_to_last_record,164
enschede_mf,bench_bytes_per_kcycle,1000
enschede_mf,bench_cycles,4096
enschede_mf,bench_record_spread_cycles,7
enschede_mf,bench_tile_bytes,16
enschede_mf,bench_virus_from_ns,4081
enschede_mf,bench_virus_to_ns,4927
enschede_mf,bench_workload_from_ns,1181
enschede_mf,bench_workload_to_ns,5048
enschede_mf,cell_area_um2,4891.11
enschede_mf,core_area_um2,92148.7
enschede_mf,die_area_um2,93545.4
enschede_mf,excepted_endpoints,698
enschede_mf,exceptions,26
enschede_mf,hold_slack_ns,0.006786
enschede_mf,max_delays_ns,22.829
enschede_mf,multicycles,3
enschede_mf,period_ns,0.943
enschede_mf,power_mw,261.045
enschede_mf,setup_slack_ns,0.017081
enschede_mf,synth_cells,33013
enschede_mf,throughput_per_pass_rate,1000
enschede_mf,timed_endpoints,30009
enschede_mf,wire_length_um,523622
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
mf_tile,cell_area_um2,3667.12
mf_tile,core_area_um2,6611.39
mf_tile,die_area_um2,6979.65
mf_tile,excepted_endpoints,0
mf_tile,exceptions,4
mf_tile,hold_slack_ns,0.005163
mf_tile,period_ns,0.943
mf_tile,power_mw,25.3357
mf_tile,setup_slack_ns,0.011239
mf_tile,synth_cells,25011
mf_tile,timed_endpoints,12344
mf_tile,wire_length_um,149252
