source flow/load.tcl
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
open_checkpoint $build/$stage.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_rc_layer

# PARASITICS
# A routed database is extracted, earlier ones are estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
# extract_parasitics fills the database only, so the timer reads the wires back from a
# SPEF, before the constraints: the port delays refer to the register nearest the mean
# clock arrival, which the constraints pick from the arrivals that the timer has then, as
# sign-off does from its SPEF. The wires are read again after the constraints, so that
# the port loads count.
if {$routed} {
  set spef $build/reports/${stage}_${mode}_$corner.spef
  write_spef $spef
  read_spef $spef
}
set ::clock_tree_built 1
read_constraints constraints/$design.$mode.sdc
if {$routed} {
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# TIMING
set prefix $build/reports/${stage}_${mode}_$corner
report_worst_slack -max > $prefix.txt
report_worst_slack -min >> $prefix.txt
report_tns -max >> $prefix.txt
report_tns -min >> $prefix.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.txt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $prefix.txt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $prefix.txt
report_checks -path_delay max -group_path_count 20 -format end >> $prefix.txt
report_checks -path_delay min -group_path_count 20 -format end >> $prefix.txt

# CLOCK ARRIVALS
# Each register and SRAM clock pin with its early and late arrival of the rising edge,
# for scripts/check_clock_tree.py.
set handle [open $prefix.clock.tsv w]
puts $handle "pin\tkind\tclock\tearly_ps\tlate_ps"
foreach pin [all_registers -clock_pins] {
  set clocks [get_property [get_pins $pin] clocks]
  set clock [expr {[llength $clocks] ? [get_full_name [lindex $clocks 0]] : ""}]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set kind register
  if {[string match fakeram* $cell]} {
    set kind sram
  } elseif {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set kind block
  } elseif {[string match ICG* $cell]} {
    set kind gate
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $handle "[get_full_name $pin]\t$kind\t$clock\t$early\t$late"
}
close $handle

# SCAN ENABLE
# Function and shift hold the scan enable by case analysis, so its slew is read here with
# that released, at each corner.
unset_case_analysis [get_ports scan_en]
set worst 0
set worst_pin ""
set loads [get_pins -of_objects [get_nets -quiet {scan_en_buffered* scan_enable_*_net*}] -filter "direction == input"]
foreach pin $loads {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set handle [open $prefix.txt a]
puts $handle [format "scan enable: %d pins, worst slew %.1f ps at %s" [llength $loads] $worst $worst_pin]
close $handle
report_check_types -max_slew -max_capacitance -violators >> $prefix.txt
