source flow/corners.tcl
open_checkpoint $build/6_eco.odb
set ::clock_tree_built 1
set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# PARASITICS AND MODE
# Shift mode times the scan inputs and the SRAM inputs alike, so it finds every hold
# miss that the rerouted partition still has. The session holds the shift constraints
# alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set mode shift

# DELAY BUFFERS
# Each endpoint still under the margin gets a delay buffer right at its pin.
read_constraints constraints/$design.$mode.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -min
report_tns -min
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
  puts "ECO hold $mode round $round: [llength $endpoints] endpoints under the margin"
  if {![llength $endpoints]} {
    break
  }
  set index 0
  foreach pin [lsort -unique $endpoints] {
    if {![llength [get_pins -quiet $pin]]} {
      continue
    }
    insert_buffer -buffer_cell $eco_delay_buffer -load_pins [get_pins $pin] \
      -buffer_name eco_late_${round}_$index -net_name eco_late_net_${round}_$index
    incr index
  }
}
detailed_placement
check_placement -verbose

# REROUTE
# Incremental routing crashed the detailed router here as in the first repair (DRT
# connectivity breaks on untouched nets, then a segmentation fault), so the block is
# routed again from scratch.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_global_routing_layer_adjustment [join $route_signal_layers -] $route_adjustment
global_route -congestion_iterations 100 -congestion_report_file $build/reports/6_eco_hold_congestion.rpt -verbose

# DETAILED ROUTE
detailed_route -output_drc $build/reports/6_eco_hold_drc.rpt -verbose 1
write_db $build/6_eco_hold.odb
