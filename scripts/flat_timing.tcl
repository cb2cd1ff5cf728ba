source scripts/timing_session.tcl

# TIMING
stage timing
proc worst_path {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "-\t-\t-"
  }
  set end [lindex $ends 0]
  return "[get_property $end slack]\t[get_full_name [get_property $end startpoint]]\t[get_full_name [get_property $end endpoint]]"
}

foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  result $check [format %.2f $worst] [format %.2f $total] [worst_path $side]
  sta::redirect_file_begin $out/$check.txt
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2
  sta::redirect_file_end
}

# An endpoint counts as unconstrained unless a set_max_delay bounds it, as for an
# asynchronous reset, or this mode's constants stop its check.
proc all_items {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

proc idle {pin} {
  set stopped {}
  foreach edge [all_items [[lindex [$pin vertices] 0] in_edge_iterator]] {
    if {[$edge role] eq "setup"} {
      lappend stopped [constant [$edge from_pin]]
    }
  }
  expr {[constant $pin] || [llength $stopped] && 0 ni $stopped}
}

set endpoints [dict create open 0 bounded 0 idle 0]
set handle [open $out/unconstrained.txt w]
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [sta::get_port_pin_error pin [get_ports $name]]
    }
    if {[idle $pin]} {
      dict incr endpoints idle
      continue
    }
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -format end
    if {[string match *max_delay* [sta::redirect_string_end]]} {
      dict incr endpoints bounded
      continue
    }
    dict incr endpoints open
    puts $handle $name
  }
}
close $handle
result unconstrained [dict get $endpoints open] [dict get $endpoints bounded] [dict get $endpoints idle]

# Hold between registers of one partition, for the comparison with the partition alone.
# A placed top drives the partitions' roots from one unbuffered net with a slew of
# nanoseconds, which no routed top will give. In that case clk is created again at the
# roots of the partitions' trees, keeping its uncertainty, with a zero slew there.
stage internal
if {!$::clock_tree_built} {
  write_sdc -no_timestamp $out/constraints.sdc
  set uncertainty {}
  set handle [open $out/constraints.sdc]
  while {[gets $handle line] >= 0} {
    if {[regexp {^set_clock_uncertainty .* clk$} $line]} {
      lappend uncertainty $line
    }
  }
  close $handle
  set roots {}
  foreach name $partition_names {
    lappend roots {*}[get_pins -of_objects [get_nets $name/clk]]
  }
  create_clock -name clk -period [get_property [get_clocks clk] period] $roots
  foreach line $uncertainty {
    eval $line
  }
  set_propagated_clock [get_clocks clk]
  set_assigned_transition 0 $roots
  result roots [llength $roots] [llength $uncertainty]
}
set registers [all_registers -cells]
set groups [expr {$level eq "flat" ? $partition_names : [list dde_partition]}]
foreach name $groups {
  set inside {}
  foreach cell $registers {
    if {$level ne "flat" || [string match $name/* [get_full_name $cell]]} {
      lappend inside $cell
    }
  }
  set ends [find_timing_paths -path_delay min -from $inside -to $inside -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    result internal_hold $name [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  } else {
    result internal_hold $name - - -
  }
}

result done
