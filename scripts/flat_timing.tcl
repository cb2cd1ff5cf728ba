# Every result is one line that starts with FLAT, for scripts/flat_timing.py to read.
proc result {args} {
  puts "FLAT\t[join $args \t]"
}

proc stage {name} {
  result stage $name
}

set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

# LIBERTY
# The kit's cells of every flavour and the SRAMs that either level uses, with the
# sequential cells from the driver's copies. The partition is read as its netlist, so
# its timing model is left out.
stage liberty
proc level_setting {design name} {
  set reader [interp create]
  $reader eval [list source flow/$design/settings.tcl]
  set value [$reader eval [list set $name]]
  interp delete $reader
  return $value
}
set cell_flavours {}
set sram_macros {}
foreach design {sprat_dde dde_partition} {
  foreach flavour [level_setting $design cell_flavours] {
    if {$flavour ni $cell_flavours} {
      lappend cell_flavours $flavour
    }
  }
  foreach macro [level_setting $design sram_macros] {
    if {$macro ni $sram_macros} {
      lappend sram_macros $macro
    }
  }
}
source flow/kit.tcl
foreach lib [concat [kit_libs $cell_flavours $corner] $macro_libs] {
  if {![file exists $lib]} {
    error "$lib is missing: run make kit"
  }
  set copy $::env(FLAT_LIBERTY)/[file tail $lib]
  if {[file exists $copy]} {
    set lib $copy
  }
  read_liberty $lib
}

# NETLISTS
stage netlist
if {$level eq "flat"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_PARTITION_NETLIST)
  link_design sprat_dde
  set partitions [get_cells -quiet * -filter "ref_name == dde_partition"]
} else {
  read_verilog $::env(FLAT_PARTITION_NETLIST)
  link_design dde_partition
  set partitions {}
}
set partition_names {}
foreach instance $partitions {
  lappend partition_names [get_full_name $instance]
}
result partitions [llength $partition_names] [join $partition_names " "]
if {$level eq "flat" && ![llength $partition_names]} {
  error "the top netlist has no instance of dde_partition"
}

# PARASITICS
# The top's SPEF goes first. Read after the partitions', its networks are not joined to
# theirs at the partition pins, and the nets that cross a partition edge lose one side.
# Each file is read once, before the SDC, which sets its loads ahead of its first
# arrival. A second read_spef -path adds to the first instead of replacing it.
stage parasitics
set top_spef $::env(FLAT_TOP_SPEF)
if {$level ne "flat"} {
  read_spef $::env(FLAT_PARTITION_SPEF)
}
if {$level eq "flat" && $top_spef ne ""} {
  read_spef $top_spef
}
foreach name $partition_names {
  read_spef -path $name $::env(FLAT_PARTITION_SPEF)
}

# CONSTRAINTS
# With the top routed, every clock is propagated, as sign-off times a level. A placed top
# has no tree yet, so its clocks stay ideal here.
stage sdc
set ::clock_tree_built [expr {$level ne "flat" || $top_spef ne ""}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
result clocks $::clock_tree_built

stage annotation
sta::redirect_file_begin $out/unannotated.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# A driver with no load, such as a tree's dummy load or an unused scan output, has no
# wire to annotate and is not counted.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}]
}

proc side {name} {
  foreach partition $::partition_names {
    if {[string match $partition/* $name]} {
      return partition
    }
  }
  return top
}

set missing [dict create top,unannotated 0 top,partial 0 partition,unannotated 0 partition,partial 0 unloaded 0]
set examples [dict create]
set section ""
set handle [open $out/unannotated.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found \d+ partially unannotated} $line]} {
    set section partial
    continue
  }
  # Drivers stand one space in, and the loads that a partial network misses two.
  if {![regexp {^ (\S+)$} $line -> name] || $section eq ""} {
    continue
  }
  set name [string map {\\ {}} $name]
  if {$section eq "unannotated" && ([side $name] eq "partition" || $top_spef ne "") && ![loaded $name]} {
    dict incr missing unloaded
    continue
  }
  set key [side $name],$section
  dict incr missing $key
  if {![dict exists $examples $key]} {
    dict set examples $key $name
  }
}
close $handle
dict for {key count} $missing {
  result annotation $key $count [expr {[dict exists $examples $key] ? [dict get $examples $key] : "-"}]
}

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
