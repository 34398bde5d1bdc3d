name,figure,value
mxu_part,bench_fiverow_cycles,263
mxu_part,bench_groupswitch_idle_cycles,0
mxu_part,bench_row_outputs,64
mxu_part,bench_sweep_cycles,256
mxu_part,cell_area_um2,2427.6
mxu_part,core_area_um2,12882.8
mxu_part,die_area_um2,13381
mxu_part,excepted_endpoints,0
mxu_part,exceptions,2
mxu_part,hold_slack_ns,0.008698
mxu_part,period_ns,1.25
mxu_part,power_mw,38.3234
mxu_part,setup_slack_ns,0.084678
mxu_part,synth_cells,12226
mxu_part,timed_endpoints,14394
mxu_part,wire_length_um,142328
mxu_part_900,bench_fiverow_cycles,263
mxu_part_900,bench_groupswitch_idle_cycles,0
mxu_part_900,bench_row_outputs,64
mxu_part_900,bench_sweep_cycles,256
mxu_part_900,cell_area_um2,2536.45
mxu_part_900,core_area_um2,12882.8
mxu_part_900,die_area_um2,13381
mxu_part_900,excepted_endpoints,0
mxu_part_900,exceptions,2
mxu_part_900,hold_slack_ns,0.01099
mxu_part_900,period_ns,1.111
mxu_part_900,power_mw,41.7389
mxu_part_900,setup_slack_ns,0.11877
mxu_part_900,synth_cells,12380
mxu_part_900,timed_endpoints,14474
mxu_part_900,wire_length_um,145562
mxu_top,bench_fiverow_cycles,263
mxu_top,bench_groupswitch_idle_cycles,0
mxu_top,bench_row_outputs,64
mxu_top,bench_sweep_cycles,256
mxu_top,cell_area_um2,3196.71
mxu_top,core_area_um2,140619
mxu_top,die_area_um2,140619
mxu_top,excepted_endpoints,432
mxu_top,exceptions,12
mxu_top,hold_slack_ns,0.009662
mxu_top,max_delays_ns,1.25
mxu_top,period_ns,1.25
mxu_top,power_mw,314.437
mxu_top,setup_slack_ns,0.066902
mxu_top,synth_cells,10201
mxu_top,timed_endpoints,23507
mxu_top,wire_length_um,519761
mxu_top_900,bench_fiverow_cycles,263
mxu_top_900,bench_groupswitch_idle_cycles,0
mxu_top_900,bench_row_outputs,64
mxu_top_900,bench_sweep_cycles,256
mxu_top_900,cell_area_um2,3333.82
mxu_top_900,core_area_um2,140619
mxu_top_900,die_area_um2,140619
mxu_top_900,excepted_endpoints,436
mxu_top_900,exceptions,12
mxu_top_900,hold_slack_ns,0.012005
mxu_top_900,max_delays_ns,1.111
mxu_top_900,period_ns,1.111
mxu_top_900,power_mw,357.644
mxu_top_900,setup_slack_ns,0.085055
mxu_top_900,synth_cells,10276
mxu_top_900,timed_endpoints,23555
mxu_top_900,wire_length_um,547771
mxu_top_eco,bench_fiverow_cycles,263
mxu_top_eco,bench_groupswitch_idle_cycles,0
mxu_top_eco,bench_row_outputs,64
mxu_top_eco,bench_sweep_cycles,256
mxu_top_eco,cell_area_um2,3199.6
mxu_top_eco,core_area_um2,140619
mxu_top_eco,die_area_um2,140619
mxu_top_eco,excepted_endpoints,436
mxu_top_eco,exceptions,12
mxu_top_eco,hold_slack_ns,0.009841
mxu_top_eco,max_delays_ns,1.25
mxu_top_eco,period_ns,1.25
mxu_top_eco,power_mw,314.447
mxu_top_eco,setup_slack_ns,0.0669
mxu_top_eco,synth_cells,10199
mxu_top_eco,timed_endpoints,23515
mxu_top_eco,wire_length_um,520344
