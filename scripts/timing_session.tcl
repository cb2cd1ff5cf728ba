# Every result is one line that starts with FLAT, for the Python driver to read.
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
# its timing model is left out. A level that is timed as its view reads that view alone,
# inside a wrapper with the same ports.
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
if {$level eq "view" && $::env(FLAT_VIEW_EARLY_LIB) ne ""} {
  read_liberty -max $::env(FLAT_VIEW_LIB)
  read_liberty -min $::env(FLAT_VIEW_EARLY_LIB)
} elseif {$level eq "view"} {
  read_liberty $::env(FLAT_VIEW_LIB)
}

# NETLISTS
stage netlist
if {$level eq "flat"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_PARTITION_NETLIST)
  link_design sprat_dde
  set partitions [get_cells -quiet * -filter "ref_name == dde_partition"]
} elseif {$level eq "view"} {
  read_verilog $::env(FLAT_VIEW_NETLIST)
  link_design $::env(FLAT_VIEW_TOP)
  set partitions {}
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
if {$level eq "partition"} {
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
# A view has no registers to take a mean clock arrival from, so a comparison with a view
# reads the port delays against the clock at its port on both sides, and propagates the
# clocks only after that.
stage sdc
set ::clock_tree_built [expr {$level ne "flat" || $top_spef ne ""}]
set propagated $::clock_tree_built
if {[info exists ::env(FLAT_PORT_CLOCK)] && $::env(FLAT_PORT_CLOCK) eq "source"} {
  set ::clock_tree_built 0
}
# The top's port budgets count from its own registers (the Sprat-DDE specification,
# Port budgets), as sign-off reads them with each partition as a block. Flat, the
# partitions' registers would enter the mean clock arrival too and move the reference
# register, so the constraints are read with the partitions' registers left out of it.
set sdc $::env(FLAT_SDC)
if {$level eq "flat"} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regsub -all -line {^source /opt/signoff/sdc\.tcl$} $text "&\nsource scripts/flat_reference.tcl" text] != 1} {
    error "$sdc does not source the clock arrival helper once"
  }
  set sdc $out/[file tail $sdc]
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
}
read_sdc $sdc
if {$level eq "flat"} {
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    result reference $clock $pin
  }
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
result clocks $propagated

# A view's wrapper has no wires to annotate.
stage annotation
if {$level eq "view"} {
  return
}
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
  if {$section eq "unannotated" && ($level eq "partition" || [side $name] eq "partition" || $top_spef ne "") && ![loaded $name]} {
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

