run,level,stage,synth_cells,placed_cells,utilization,wns_ps,tns_ps,worst_slack_ps,hold_ps,overflow,drc,area_um2,die_um,record
1,dde_partition,place,20721,,0.522,0,0,2.4,,,,,197.856 x 84.240,01_partition_outline.rst
2,dde_partition,place,20721,,0.522,0,0,34.0,,,,,209.952 x 79.110,01_partition_outline.rst
3,dde_partition,place,20096,19388,0.522,0,0,26.6,,0,,2733,209.952 x 78.840,04_partition_routability.rst
4,dde_partition,place,20096,19348,0.522,0,0,34.8,,,,2731,209.952 x 78.840,04_partition_routability.rst
5,dde_partition,place,20096,19340,0.522,0,0,15.3,,,,2730,209.952 x 78.840,05_scan_order.rst
1,sprat_dde,synth,44779,,,,,,,,,6570,,02_top_synthesis.rst
2,sprat_dde,synth,41040,,,,,,,,,6300,,02_top_synthesis.rst
3,sprat_dde,place,41040,41583,,-5.9,-5.9,-5.9,,,,7328,425.952 x 266.220,03_top_placed.rst
4,sprat_dde,place,42520,,,0,0,11.3,,,,,425.952 x 266.220,03_top_placed.rst
5,sprat_dde,place,42520,38697,,0,0,0.8,,,,6786,425.952 x 266.220,05_scan_order.rst
6,dde_partition,place,20096,19379,0.523,0,0,16.2,,,,2746,209.952 x 78.840,05_scan_order.rst
6,sprat_dde,place,38103,39009,,0,0,15.4,,,,6887,425.952 x 266.220,05_scan_order.rst
7,dde_partition,cts,20086,,0.54,0,0,18.8,9.4,,,,209.952 x 78.840,03_partition_clock_tree.rst
8,dde_partition,route,20086,,,0,0,115.0,-17.9,0,0,,209.952 x 78.840,04_partition_route.rst
9,dde_partition,final,20086,23245,0.544,0,0,34.3,-8.7,0,0,3088,209.952 x 78.840,06_partition_signoff.rst
10,dde_partition,place,20202,19480,0.524,0,0,91.9,,,,,220.752 x 75.060,07_top_global_route.rst
7,sprat_dde,place,37927,38529,,0,0,67.2,,0,,,447.552 x 279.720,07_top_global_route.rst
11,dde_partition,final,20192,23451,0.544,0,0,24.1,3.8,0,0,3102,220.752 x 75.060,08_partition_signoff.rst
8,sprat_dde,cts,37927,,,0,0,8.4,-171.0,,,,447.552 x 279.720,09_top_clock_tree.rst
9,sprat_dde,route,37927,,,0,0,32.7,-213.5,0,0,,447.552 x 279.720,10_top_route.rst
10,sprat_dde,final,38103,,,0,0,14.8,-194.9,0,0,8403,447.552 x 279.720,11_top_signoff.rst
12,dde_partition,final,20192,23433,0.544,0,0,58.4,5.5,0,0,3094,220.752 x 75.060,15_partition_closure.rst
11,sprat_dde,cts,38103,,,0,0,17.3,-42.6,,,,447.552 x 279.720,13_top_clock_balance.rst
11,sprat_dde,route,38103,,,0,0,18.7,-37.7,0,0,,447.552 x 279.720,13_top_clock_balance.rst
11,sprat_dde,final,38103,57807,,0,0,3.1,-18.0,0,0,8477,447.552 x 279.720,16_top_closure.rst
12,sprat_dde,final,38103,,,0,0,18.7,-37.7,0,0,,447.552 x 279.720,17_clean_signoff.rst
13,dde_partition,final,20192,23433,0.544,0,0,58.4,5.5,0,0,3094,220.752 x 75.060,18_top_incremental_eco.rst
13,sprat_dde,route,38103,,,0,0,18.7,-37.7,0,0,,447.552 x 279.720,18_top_incremental_eco.rst
13,sprat_dde,final,38103,57890,,0,0,7.1,0.9,0,0,8484,447.552 x 279.720,18_top_incremental_eco.rst
14,sprat_dde,final,38103,57890,,0,0,7.1,0.9,0,0,8484,447.552 x 279.720,19_partition_landing_pins.rst
14,dde_partition,final,20192,23433,0.544,0,0,58.4,5.5,0,0,3094,220.752 x 75.060,20_clean_signoff.rst
15,sprat_dde,final,38103,57890,,0,0,7.1,0.9,0,0,8484,447.552 x 279.720,20_clean_signoff.rst
15,dde_partition,views,20192,23433,0.544,0,0,58.4,5.5,0,0,3094,220.752 x 75.060,21_view_tables.rst
16,sprat_dde,final,38103,,,-14.9,-158.1,-14.9,1.3,0,0,8343,447.552 x 279.720,21_view_tables.rst
17,sprat_dde,eco,38103,,,0,0,10.4,-12.5,,,,447.552 x 279.720,21_view_tables.rst
18,sprat_dde,final,38103,,,0,0,6.9,-1.0,0,30700,,447.552 x 279.720,22_constraints_after_wires.rst
19,sprat_dde,final,38103,60776,,0,0,9.5,2.0,0,0,8706,447.552 x 279.720,22_constraints_after_wires.rst
20,sprat_dde,final,38103,60784,,0,0,10.3,1.4,0,0,8707,447.552 x 279.720,23_far_loads.rst
16,dde_partition,final,20192,23433,0.544,0,0,58.4,5.5,0,0,3094,220.752 x 75.060,24_clean_rebuild_port_buffer.rst
21,sprat_dde,final,38103,60366,,0,0,17.3,-5.0,0,,,447.552 x 279.720,24_clean_rebuild_port_buffer.rst
22,sprat_dde,final,38103,60784,,0,0,10.3,1.4,0,0,8707,447.552 x 279.720,24_clean_rebuild_port_buffer.rst
17,dde_partition,final,20192,23433,0.544,0,0,58.4,5.5,0,0,3094,220.752 x 75.060,25_mode_sessions_port_buffer.rst
23,sprat_dde,final,38103,60801,,0,0,13.8,3.3,0,0,8708,447.552 x 279.720,25_mode_sessions_port_buffer.rst
24,sprat_dde,final,38103,60385,,0,0,22.1,3.3,0,0,8683,447.552 x 279.720,25_mode_sessions_port_buffer.rst
