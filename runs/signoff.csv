name,figure,value
attn_engine,bench_drain_wait_cycles,173
attn_engine,bench_power_from_ns,34833.8
attn_engine,bench_power_to_ns,66991.5
attn_engine,bench_stall_cycles,14968
attn_engine,bench_tile_cycles,32768
attn_engine,bench_turn_column_row_cycles,2432
attn_engine,bench_turn_cycles,2386
attn_engine,bench_turn_row_column_cycles,2478
attn_engine,cell_area_um2,9288.95
attn_engine,core_area_um2,185471
attn_engine,die_area_um2,189316
attn_engine,excepted_endpoints,1980
attn_engine,exceptions,12
attn_engine,hold_slack_ns,-0.002706
attn_engine,max_delays_ns,10.98
attn_engine,period_ns,0.98
attn_engine,power_mw,309.693
attn_engine,setup_slack_ns,-0.125219
attn_engine,synth_cells,44768
attn_engine,timed_endpoints,48948
attn_engine,wire_length_um,751951
attn_engine_eco,bench_drain_wait_cycles,173
attn_engine_eco,bench_power_from_ns,34833.8
attn_engine_eco,bench_power_to_ns,66991.5
attn_engine_eco,bench_stall_cycles,14968
attn_engine_eco,bench_tile_cycles,32768
attn_engine_eco,bench_turn_column_row_cycles,2432
attn_engine_eco,bench_turn_cycles,2386
attn_engine_eco,bench_turn_row_column_cycles,2478
attn_engine_eco,cell_area_um2,9050.81
attn_engine_eco,core_area_um2,185471
attn_engine_eco,die_area_um2,189316
attn_engine_eco,excepted_endpoints,1972
attn_engine_eco,exceptions,12
attn_engine_eco,hold_slack_ns,0.002268
attn_engine_eco,max_delays_ns,10.943
attn_engine_eco,period_ns,0.943
attn_engine_eco,power_mw,316.156
attn_engine_eco,setup_slack_ns,0.007717
attn_engine_eco,synth_cells,43900
attn_engine_eco,timed_endpoints,48812
attn_engine_eco,wire_length_um,720062
attn_part,bench_drain_wait_cycles,173
attn_part,bench_power_from_ns,34833.8
attn_part,bench_power_to_ns,66991.5
attn_part,bench_stall_cycles,14968
attn_part,bench_tile_cycles,32768
attn_part,bench_turn_column_row_cycles,2432
attn_part,bench_turn_cycles,2386
attn_part,bench_turn_row_column_cycles,2478
attn_part,cell_area_um2,13050.1
attn_part,core_area_um2,30793.9
attn_part,die_area_um2,31620.2
attn_part,excepted_endpoints,0
attn_part,exceptions,2
attn_part,hold_slack_ns,0.002041
attn_part,period_ns,0.98
attn_part,power_mw,66.8241
attn_part,setup_slack_ns,0.007658
attn_part,synth_cells,83645
attn_part,timed_endpoints,43448
attn_part,wire_length_um,741756
attn_part_eco,bench_drain_wait_cycles,173
attn_part_eco,bench_power_from_ns,34833.8
attn_part_eco,bench_power_to_ns,66991.5
attn_part_eco,bench_stall_cycles,14968
attn_part_eco,bench_tile_cycles,32768
attn_part_eco,bench_turn_column_row_cycles,2432
attn_part_eco,bench_turn_cycles,2386
attn_part_eco,bench_turn_row_column_cycles,2478
attn_part_eco,cell_area_um2,12947.2
attn_part_eco,core_area_um2,30793.9
attn_part_eco,die_area_um2,31620.2
attn_part_eco,excepted_endpoints,0
attn_part_eco,exceptions,2
attn_part_eco,hold_slack_ns,0.002551
attn_part_eco,period_ns,0.943
attn_part_eco,power_mw,68.3871
attn_part_eco,setup_slack_ns,0.001345
attn_part_eco,synth_cells,83674
attn_part_eco,timed_endpoints,43390
attn_part_eco,wire_length_um,742254
