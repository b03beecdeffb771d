name,figure,value
barasat_jpe,bench_pack_bubbles_per_100_runs,37.4
barasat_jpe,bench_return_beats_per_100_cycles,100
barasat_jpe,cell_area_um2,10550.4
barasat_jpe,core_area_um2,269037
barasat_jpe,die_area_um2,271301
barasat_jpe,excepted_endpoints,308
barasat_jpe,exceptions,23
barasat_jpe,hold_slack_ns,0.003639
barasat_jpe,max_delays_ns,1
barasat_jpe,period_ns,1
barasat_jpe,power_mw,217.002
barasat_jpe,setup_slack_ns,-1.01836
barasat_jpe,synth_cells,43108
barasat_jpe,timed_endpoints,56146
barasat_jpe,wire_length_um,1.64585e+06
pack_slice,bench_pack_bubbles_per_100_runs,37.4
pack_slice,bench_return_beats_per_100_cycles,100
pack_slice,cell_area_um2,7568.42
pack_slice,core_area_um2,29086.4
pack_slice,die_area_um2,29834.2
pack_slice,excepted_endpoints,0
pack_slice,exceptions,2
pack_slice,hold_slack_ns,0.003821
pack_slice,period_ns,1
pack_slice,power_mw,41.268
pack_slice,setup_slack_ns,0.00218
pack_slice,synth_cells,39978
pack_slice,timed_endpoints,47730
pack_slice,wire_length_um,414569
