name,figure,value
dde_partition,bench_frame_cycles,11027
dde_partition,cell_area_um2,3102.11
dde_partition,core_area_um2,16171.4
dde_partition,die_area_um2,16569.6
dde_partition,excepted_endpoints,0
dde_partition,exceptions,3
dde_partition,hold_slack_ns,0.00376
dde_partition,period_ns,1
dde_partition,power_mw,45.1272
dde_partition,setup_slack_ns,0.024065
dde_partition,synth_cells,20192
dde_partition,timed_endpoints,11134
dde_partition,wire_length_um,134061
