source flow/corners.tcl
open_checkpoint $build/6_route.odb
set ::clock_tree_built 1
set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted for both corners, before and after the SDC is read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns -min

# REPAIR
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

# LEFTOVER HOLD
# repair_timing stops short on some endpoints (RSZ-0064), mostly scan inputs. Each one
# left under the margin gets a delay buffer right at its pin, for up to four rounds.
for {set round 1} {$round <= 4} {incr round} {
  utl::redirectStringBegin
  report_checks -path_delay min -slack_max $eco_hold_margin -group_path_count 5000 -endpoint_path_count 1 -format end
  set listing [utl::redirectStringEnd]
  set endpoints {}
  foreach line [split $listing "\n"] {
    if {[regexp {^(\S+/\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
      lappend endpoints $pin
    }
  }
  puts "ECO hold round $round: [llength $endpoints] endpoints under the margin"
  if {![llength $endpoints]} {
    break
  }
  set index 0
  foreach pin [lsort -unique $endpoints] {
    if {![llength [get_pins -quiet $pin]]} {
      continue
    }
    insert_buffer -buffer_cell $eco_delay_buffer -load_pins [get_pins $pin] \
      -buffer_name eco_hold_${round}_$index -net_name eco_hold_net_${round}_$index
    incr index
  }
}
detailed_placement
check_placement -verbose

# REROUTE
# Incremental routing of the touched nets left pins without guides and then crashed the
# detailed router, so every signal wire is taken up and the block is routed again.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment [join $route_signal_layers -] $route_adjustment
global_route -congestion_iterations 100 -congestion_report_file $build/reports/6_eco_congestion.rpt -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/reports/6_eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/6_eco_antennas.rpt

write_db $build/6_eco.odb
