source flow/corners.tcl
set source 6_eco
if {[info exists eco_hold_from]} {
  set source $eco_hold_from
}
open_checkpoint $build/$source.odb
set ::clock_tree_built 1
set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# PARASITICS
# Shift mode times the scan inputs and the SRAM inputs alike, so it finds every hold
# miss that the rerouted partition still has. Where eco_hold_modes names the modes
# (the top), each is read in turn, and the extracted wires are read back from a SPEF
# for each corner, since extract_parasitics alone leaves the timer with pin loads only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set modes shift
set named [info exists eco_hold_modes]
if {$named} {
  set modes $eco_hold_modes
}

# DELAY BUFFERS
# Each endpoint still under the margin gets a delay buffer right at its pin. A later
# mode's constraints are read over the earlier one's, which its clocks and case
# analysis replace.
foreach mode $modes {
  read_constraints constraints/$design.$mode.sdc
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  if {$named} {
    write_spef $build/reports/6_eco_hold_$mode.spef
    foreach corner $corners {
      read_spef -corner $corner $build/reports/6_eco_hold_$mode.spef
    }
  }
  report_worst_slack -min
  report_tns -min
  set tag [expr {$named ? "${mode}_" : ""}]

  # Slew and load are mended first on the extracted wires where eco_repair_design is
  # set (the top), since the routing stage repaired them on global-route estimates.
  if {[info exists eco_repair_design] && $eco_repair_design && $mode eq [lindex $modes 0]} {
    repair_design
    report_check_types -max_slew -max_capacitance -violators
  }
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
        -buffer_name eco_late_${tag}${round}_$index -net_name eco_late_net_${tag}${round}_$index
      incr index
    }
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
