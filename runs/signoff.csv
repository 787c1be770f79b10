name,figure,value
cta_cluster,bench_requests_per_kcycle,1992
cta_cluster,bench_window_end_ns,5340
cta_cluster,bench_window_start_ns,892
cta_cluster,cell_area_um2,8935.6
cta_cluster,core_area_um2,276615
cta_cluster,die_area_um2,279031
cta_cluster,excepted_endpoints,0
cta_cluster,exceptions,1
cta_cluster,hold_slack_ns,-0.221619
cta_cluster,period_ns,1.111
cta_cluster,power_mw,251.003
cta_cluster,setup_slack_ns,-0.733051
cta_cluster,synth_cells,44518
cta_cluster,timed_endpoints,47254
cta_cluster,wire_length_um,1.98785e+06
cta_tile,bench_requests_per_kcycle,1991
cta_tile,bench_same_chunk_stalls,11
cta_tile,bench_window_end_ns,5340
cta_tile,bench_window_start_ns,892
cta_tile,cell_area_um2,7283.91
cta_tile,core_area_um2,22385.4
cta_tile,die_area_um2,23041.8
cta_tile,excepted_endpoints,0
cta_tile,exceptions,1
cta_tile,hold_slack_ns,0.001993
cta_tile,period_ns,1.111
cta_tile,power_mw,27.5211
cta_tile,setup_slack_ns,0.008095
cta_tile,synth_cells,40666
cta_tile,timed_endpoints,41024
cta_tile,wire_length_um,332467
cta_tile_eco,bench_requests_per_kcycle,1992
cta_tile_eco,bench_same_chunk_stalls,0
cta_tile_eco,bench_window_end_ns,5340
cta_tile_eco,bench_window_start_ns,892
cta_tile_eco,cell_area_um2,7410.14
cta_tile_eco,core_area_um2,22385.4
cta_tile_eco,die_area_um2,23041.8
cta_tile_eco,excepted_endpoints,0
cta_tile_eco,exceptions,1
cta_tile_eco,hold_slack_ns,0.003983
cta_tile_eco,period_ns,1.111
cta_tile_eco,power_mw,27.6713
cta_tile_eco,setup_slack_ns,0.007899
cta_tile_eco,synth_cells,40316
cta_tile_eco,timed_endpoints,40930
cta_tile_eco,wire_length_um,365419
