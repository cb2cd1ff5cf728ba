source flow/corners.tcl
open_checkpoint $build/5_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_rc_layer

# GLOBAL ROUTE
# Overflow stops the stage, since global_route fails without -allow_congestion.
set_global_routing_layer_adjustment [join $route_signal_layers -] $route_adjustment
global_route -congestion_iterations 100 -congestion_report_file $build/reports/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR AFTER GLOBAL ROUTE
set hold_repair_options {}
if {[info exists hold_buffer_percent]} {
  set hold_repair_options [list -max_buffer_percent $hold_buffer_percent]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
if {![info exists route_hold_repair] || $route_hold_repair} {
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin {*}$hold_repair_options
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/6_route_congestion_incremental.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is a check and adds no diodes.
check_antennas -report_file $build/reports/6_route_antennas.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/reports/6_route_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $build/reports/6_route_antennas_after.rpt

write_db $build/6_route.odb
