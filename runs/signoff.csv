name,figure,value
gpc_cluster,bench_accept_rate,1
gpc_cluster,bench_busy1_end_ns,13656.8
gpc_cluster,bench_busy1_start_ns,11667.1
gpc_cluster,bench_cycles,39754
gpc_cluster,bench_idle_end_ns,8288.3
gpc_cluster,bench_idle_start_ns,7196.8
gpc_cluster,bench_ipc_busy,0.9978
gpc_cluster,bench_ipc_two_ready,0.4003
gpc_cluster,bench_peak_end_ns,26036.8
gpc_cluster,bench_peak_start_ns,20936.8
gpc_cluster,cell_area_um2,5738.64
gpc_cluster,core_area_um2,49315.4
gpc_cluster,die_area_um2,137296
gpc_cluster,excepted_endpoints,730
gpc_cluster,exceptions,12
gpc_cluster,hold_slack_ns,0.006016
gpc_cluster,max_delays_ns,0.909
gpc_cluster,period_ns,0.909
gpc_cluster,power_mw,171.16
gpc_cluster,setup_slack_ns,0.029747
gpc_cluster,synth_cells,19311
gpc_cluster,timed_endpoints,46342
gpc_cluster,wire_length_um,780617
gpc_cluster_1200,bench_accept_rate,1
gpc_cluster_1200,bench_busy1_end_ns,13546.8
gpc_cluster_1200,bench_busy1_start_ns,11560.1
gpc_cluster_1200,bench_cycles,43065
gpc_cluster_1200,bench_idle_end_ns,8187.4
gpc_cluster_1200,bench_idle_start_ns,7186.8
gpc_cluster_1200,bench_ipc_busy,0.9982
gpc_cluster_1200,bench_ipc_two_ready,0.3997
gpc_cluster_1200,bench_peak_end_ns,25796.8
gpc_cluster_1200,bench_peak_start_ns,20696.8
gpc_cluster_1200,cell_area_um2,5676.39
gpc_cluster_1200,core_area_um2,50064.8
gpc_cluster_1200,die_area_um2,138317
gpc_cluster_1200,excepted_endpoints,730
gpc_cluster_1200,exceptions,12
gpc_cluster_1200,hold_slack_ns,0.006121
gpc_cluster_1200,max_delays_ns,0.833
gpc_cluster_1200,period_ns,0.833
gpc_cluster_1200,power_mw,193.617
gpc_cluster_1200,setup_slack_ns,0.022238
gpc_cluster_1200,synth_cells,19461
gpc_cluster_1200,timed_endpoints,46342
gpc_cluster_1200,wire_length_um,777772
gpc_cluster_held_peak,bench_accept_rate,1
gpc_cluster_held_peak,bench_busy1_end_ns,13656.8
gpc_cluster_held_peak,bench_busy1_start_ns,11667.1
gpc_cluster_held_peak,bench_cycles,39754
gpc_cluster_held_peak,bench_idle_end_ns,8288.3
gpc_cluster_held_peak,bench_idle_start_ns,7196.8
gpc_cluster_held_peak,bench_ipc_busy,0.9978
gpc_cluster_held_peak,bench_ipc_two_ready,0.4003
gpc_cluster_held_peak,bench_peak_end_ns,26036.8
gpc_cluster_held_peak,bench_peak_start_ns,20936.8
gpc_cluster_held_peak,cell_area_um2,5738.64
gpc_cluster_held_peak,core_area_um2,49315.4
gpc_cluster_held_peak,die_area_um2,137296
gpc_cluster_held_peak,excepted_endpoints,730
gpc_cluster_held_peak,exceptions,12
gpc_cluster_held_peak,hold_slack_ns,0.006016
gpc_cluster_held_peak,max_delays_ns,0.909
gpc_cluster_held_peak,period_ns,0.909
gpc_cluster_held_peak,power_mw,171.344
gpc_cluster_held_peak,setup_slack_ns,0.029747
gpc_cluster_held_peak,synth_cells,19311
gpc_cluster_held_peak,timed_endpoints,46342
gpc_cluster_held_peak,wire_length_um,780617
gpc_cluster_link_replay,bench_accept_rate,1
gpc_cluster_link_replay,bench_busy1_end_ns,13656.8
gpc_cluster_link_replay,bench_busy1_start_ns,11667.1
gpc_cluster_link_replay,bench_cycles,39754
gpc_cluster_link_replay,bench_idle_end_ns,8288.3
gpc_cluster_link_replay,bench_idle_start_ns,7196.8
gpc_cluster_link_replay,bench_ipc_busy,0.9978
gpc_cluster_link_replay,bench_ipc_two_ready,0.4003
gpc_cluster_link_replay,bench_peak_end_ns,26036.8
gpc_cluster_link_replay,bench_peak_start_ns,20936.8
gpc_cluster_link_replay,cell_area_um2,5796.05
gpc_cluster_link_replay,core_area_um2,49315.4
gpc_cluster_link_replay,die_area_um2,137296
gpc_cluster_link_replay,excepted_endpoints,730
gpc_cluster_link_replay,exceptions,12
gpc_cluster_link_replay,hold_slack_ns,0.003823
gpc_cluster_link_replay,max_delays_ns,0.909
gpc_cluster_link_replay,period_ns,0.909
gpc_cluster_link_replay,power_mw,171.544
gpc_cluster_link_replay,setup_slack_ns,0.042026
gpc_cluster_link_replay,synth_cells,19513
gpc_cluster_link_replay,timed_endpoints,46356
gpc_cluster_link_replay,wire_length_um,788424
gpc_tile,bench_accept_rate,1
gpc_tile,bench_busy1_end_ns,13656.8
gpc_tile,bench_busy1_start_ns,11667.1
gpc_tile,bench_cycles,39754
gpc_tile,bench_idle_end_ns,8288.3
gpc_tile,bench_idle_start_ns,7196.8
gpc_tile,bench_ipc_busy,0.9978
gpc_tile,bench_ipc_two_ready,0.4003
gpc_tile,bench_peak_end_ns,26036.8
gpc_tile,bench_peak_start_ns,20936.8
gpc_tile,cell_area_um2,6502.33
gpc_tile,core_area_um2,9636.1
gpc_tile,die_area_um2,10074.4
gpc_tile,excepted_endpoints,0
gpc_tile,exceptions,2
gpc_tile,hold_slack_ns,0.005044
gpc_tile,period_ns,0.909
gpc_tile,power_mw,7.99524
gpc_tile,setup_slack_ns,0.003311
gpc_tile,synth_cells,25351
gpc_tile,timed_endpoints,47284
gpc_tile,wire_length_um,250429
gpc_tile_1200,bench_accept_rate,1
gpc_tile_1200,bench_busy1_end_ns,13546.8
gpc_tile_1200,bench_busy1_start_ns,11560.1
gpc_tile_1200,bench_cycles,43065
gpc_tile_1200,bench_idle_end_ns,8187.4
gpc_tile_1200,bench_idle_start_ns,7186.8
gpc_tile_1200,bench_ipc_busy,0.9982
gpc_tile_1200,bench_ipc_two_ready,0.3997
gpc_tile_1200,bench_peak_end_ns,25796.8
gpc_tile_1200,bench_peak_start_ns,20696.8
gpc_tile_1200,cell_area_um2,6555.78
gpc_tile_1200,core_area_um2,9687.54
gpc_tile_1200,die_area_um2,10127.3
gpc_tile_1200,excepted_endpoints,0
gpc_tile_1200,exceptions,2
gpc_tile_1200,hold_slack_ns,0.006705
gpc_tile_1200,period_ns,0.833
gpc_tile_1200,power_mw,9.45778
gpc_tile_1200,setup_slack_ns,0.017432
gpc_tile_1200,synth_cells,25730
gpc_tile_1200,timed_endpoints,47360
gpc_tile_1200,wire_length_um,250072
gpc_tile_held_peak,bench_accept_rate,1
gpc_tile_held_peak,bench_busy1_end_ns,13656.8
gpc_tile_held_peak,bench_busy1_start_ns,11667.1
gpc_tile_held_peak,bench_cycles,39754
gpc_tile_held_peak,bench_idle_end_ns,8288.3
gpc_tile_held_peak,bench_idle_start_ns,7196.8
gpc_tile_held_peak,bench_ipc_busy,0.9978
gpc_tile_held_peak,bench_ipc_two_ready,0.4003
gpc_tile_held_peak,bench_peak_end_ns,26036.8
gpc_tile_held_peak,bench_peak_start_ns,20936.8
gpc_tile_held_peak,cell_area_um2,6517.71
gpc_tile_held_peak,core_area_um2,9636.1
gpc_tile_held_peak,die_area_um2,10074.4
gpc_tile_held_peak,excepted_endpoints,0
gpc_tile_held_peak,exceptions,2
gpc_tile_held_peak,hold_slack_ns,0.008006
gpc_tile_held_peak,period_ns,0.909
gpc_tile_held_peak,power_mw,8.01825
gpc_tile_held_peak,setup_slack_ns,0.005551
gpc_tile_held_peak,synth_cells,25521
gpc_tile_held_peak,timed_endpoints,47360
gpc_tile_held_peak,wire_length_um,252945
