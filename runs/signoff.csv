name,figure,value
ofe_tile,bench_block_cycles,6577
ofe_tile,cell_area_um2,10713.5
ofe_tile,core_area_um2,26649.8
ofe_tile,die_area_um2,27014.8
ofe_tile,excepted_endpoints,0
ofe_tile,exceptions,4
ofe_tile,hold_slack_ns,0.003006
ofe_tile,period_ns,0.962
ofe_tile,power_mw,78.5918
ofe_tile,setup_slack_ns,0.009649
ofe_tile,synth_cells,69796
ofe_tile,timed_endpoints,36562
ofe_tile,wire_length_um,423308
ofe_tile_eco,bench_block_cycles,6577
ofe_tile_eco,cell_area_um2,10796.8
ofe_tile_eco,core_area_um2,26649.8
ofe_tile_eco,die_area_um2,27014.8
ofe_tile_eco,eco_cells_changed,0.0109434
ofe_tile_eco,excepted_endpoints,0
ofe_tile_eco,exceptions,4
ofe_tile_eco,hold_slack_ns,0.007963
ofe_tile_eco,period_ns,0.962
ofe_tile_eco,power_mw,78.709
ofe_tile_eco,setup_slack_ns,0.005094
ofe_tile_eco,synth_cells,69796
ofe_tile_eco,timed_endpoints,36562
ofe_tile_eco,wire_length_um,423999
ofe_top,bench_block_cycles,6577
ofe_top,cell_area_um2,14213.3
ofe_top,core_area_um2,170314
ofe_top,die_area_um2,171232
ofe_top,die_aspect,1.59901
ofe_top,excepted_endpoints,1075
ofe_top,exceptions,13
ofe_top,hold_slack_ns,0.004838
ofe_top,max_delays_ns,0.962
ofe_top,period_ns,0.962
ofe_top,power_mw,379.147
ofe_top,setup_slack_ns,0.004289
ofe_top,synth_cells,82843
ofe_top,timed_endpoints,55278
ofe_top,wire_length_um,736616
ofe_top_eco,bench_block_cycles,6577
ofe_top_eco,cell_area_um2,14394.9
ofe_top_eco,core_area_um2,170314
ofe_top_eco,die_area_um2,171232
ofe_top_eco,die_aspect,1.59901
ofe_top_eco,eco_cells_changed,0.014936
ofe_top_eco,excepted_endpoints,1075
ofe_top_eco,exceptions,13
ofe_top_eco,hold_slack_ns,0.003343
ofe_top_eco,max_delays_ns,0.962
ofe_top_eco,period_ns,0.962
ofe_top_eco,power_mw,379.748
ofe_top_eco,setup_slack_ns,0.003355
ofe_top_eco,synth_cells,82843
ofe_top_eco,timed_endpoints,55278
ofe_top_eco,wire_length_um,735644
