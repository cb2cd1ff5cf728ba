source flow/corners.tcl

# SLEW BY THRESHOLD VOLTAGE
# After the ECO's own routing, a few long nets came out over the kit's 320 ps slew limit
# at SS (top run 19: 0.3291 ns on 10 pins). Resizing or buffering would need new routing,
# so the driver of each net over the limit less eco_vt_slew_margin (percent) gets a faster
# threshold voltage of the same footprint and pins: RVT to LVT, LVT to SLVT, up to three
# rounds. A swap that leaves a hold path through the driver under eco_vt_hold_margin, in
# either mode, is taken back. extract_parasitics rewrites the routed wires in the
# database (see flow/eco_incremental.tcl), so the swaps are chosen on an extracted copy
# and a child session (FLOW_ECO_SLEW_SWAPS names the list) makes them on the routed
# database.
if {[info exists ::env(FLOW_ECO_SLEW_SWAPS)]} {
  open_checkpoint $build/6_eco_hold.odb
  set block [ord::get_db_block]
  set handle [open $::env(FLOW_ECO_SLEW_SWAPS)]
  set swaps [read $handle]
  close $handle
  foreach {name master} $swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco slew swap: no instance $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "ECO slew swap: $name to $master"
  }
  write_db $build/6_eco_slew.odb
  exit
}

open_checkpoint $build/6_eco_hold.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# PARASITICS
# Read before the constraints, as in the ECO, and again after them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build/reports/6_eco_slew.spef
write_spef $spef
proc read_wires {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
read_wires $spef
read_constraints $sdc_func
read_wires $spef

# The kit's limit, less the margin, for the search.
set limit [expr {320.0 * (1 - $eco_vt_slew_margin / 100.0)}]
set_max_transition $limit [current_design]

proc faster_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem tag]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}[expr {$tag eq "R" ? "L" : "SL"}]]
}

proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set listing [utl::redirectStringEnd]
  set pins {}
  foreach line [split $listing "\n"] {
    if {[regexp {^(\S+/\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set original [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set pins [slew_violators]
  set swaps 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set twin [faster_twin $driver]
    if {$twin eq "NULL"} {
      continue
    }
    if {![dict exists $original [$driver getName]]} {
      dict set original [$driver getName] [[$driver getMaster] getName]
    }
    $driver swapMaster $twin
    incr swaps
  }
  puts "ECO slew round $round: [llength $pins] pins over $limit ps, $swaps drivers made faster"
  if {!$swaps} {
    break
  }
}
report_check_types -max_slew -violators

# HOLD THROUGH THE FASTER DRIVERS
set restored 0
foreach mode $eco_hold_modes {
  read_wires $spef
  read_constraints constraints/$design.$mode.sdc
  read_wires $spef
  dict for {name master} $original {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $master} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $eco_vt_hold_margin} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr restored
        puts "ECO slew: $name back to $master, hold $slack ps in $mode"
      }
    }
  }
  report_worst_slack -min
}
report_worst_slack -max
file delete $spef

set swap_list $build/reports/6_eco_slew_swaps.txt
set handle [open $swap_list w]
set kept 0
foreach name [lsort [dict keys $original]] {
  set master [[[$block findInst $name] getMaster] getName]
  if {$master ne [dict get $original $name]} {
    puts $handle [list $name $master]
    incr kept
  }
}
close $handle
puts "ECO slew: $kept drivers made faster, $restored taken back for hold"
set ::env(FLOW_ECO_SLEW_SWAPS) $swap_list
puts [exec openroad -no_splash -exit flow/eco_slew.tcl 2>@ stderr]
