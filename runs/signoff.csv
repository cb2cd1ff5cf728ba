name,figure,value
dde_partition,bench_frame_cycles,11027
dde_partition,cell_area_um2,3093.77
dde_partition,core_area_um2,16171.4
dde_partition,die_area_um2,16569.6
dde_partition,excepted_endpoints,0
dde_partition,exceptions,3
dde_partition,hold_slack_ns,0.005514
dde_partition,period_ns,1
dde_partition,power_mw,45.127
dde_partition,setup_slack_ns,0.058411
dde_partition,synth_cells,20192
dde_partition,timed_endpoints,11134
dde_partition,wire_length_um,133167
sprat_dde,bench_frame_cycles,11027
sprat_dde,cell_area_um2,8683.34
sprat_dde,core_area_um2,125189
sprat_dde,die_area_um2,125189
sprat_dde,excepted_endpoints,388
sprat_dde,exceptions,10
sprat_dde,hold_slack_ns,0.003265
sprat_dde,max_delays_ns,1
sprat_dde,period_ns,1
sprat_dde,power_mw,231.561
sprat_dde,setup_slack_ns,0.022089
sprat_dde,synth_cells,38103
sprat_dde,timed_endpoints,49432
sprat_dde,wire_length_um,621550
