source flow/load.tcl
open_checkpoint $build/6_final.odb
file mkdir $build/views
# A hardened block's early view, where the VIEWS settings name one, times the earliest
# paths through the block, as its late view times the latest.
if {[info exists block_early_libs]} {
  foreach lib [string map [list @ $corner] $block_early_libs] {
    read_liberty -min $lib
  }
}

# INPUT SLEWS
# A session of its own reports the slew that the level's driving cell gives at each
# input, on the extracted wires, since a driving cell can't be taken off again.
if {[info exists ::env(FLOW_VIEWS_SLEW)]} {
  set ::clock_tree_built 1
  read_constraints $sdc_func
  read_spef $::env(FLOW_VIEWS_SLEW)
  foreach port [all_inputs] {
    set pin [sta::get_port_pin $port]
    puts "INPUT SLEW [get_full_name $port] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
  }
  exit
}

# TIMING VIEW
# One corner a session from the extracted layout. write_timing_model counts an input's
# driving cell into every arc from that input, so set_driving_cell is ignored while the
# level's constraints are read, and each view keeps only its own delays.
# extract_parasitics fills the database only, and the timer sees its wires once they
# are read back from a SPEF. The wires are read before the constraints, since the port
# delays refer to the register nearest the mean clock arrival, which the constraints
# pick from the arrivals that the timer has then, as sign-off does from its SPEF. With
# pin loads only they picked another register (u_dedisperser.g_tree[0] for
# u_dedisperser.u_tree.entry_a[0] at SS). They are read again after the constraints,
# so that the port loads count.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/views/${design}_$corner.spef
read_spef $build/views/${design}_$corner.spef
set ::clock_tree_built 1
set ::views_without_driver 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $sdc_func
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Function holds the scan enable and the chain inputs by case analysis, which would
# leave them without arcs in the view. The level above times its shift mode through
# this same view, so the constants are taken off here.
unset_case_analysis [get_ports {scan_en scan_in*}]
read_spef $build/views/${design}_$corner.spef
set view $build/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# The level's own checks and early tables (flow/view_tables.tcl) where its settings ask
# for them.
if {[info exists view_tables] && $view_tables} {
  source flow/view_tables.tcl
}

# The physical views are written once, in the slow corner's session.
if {$corner ne "SS"} {
  exit
}

# PHYSICAL VIEW
set lef_path $build/views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_path

# Fill, tap and decap cells have no signal pins and stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/views/$design.v

# TOP LAYERS
# The bloated abstract covers every layer that the block uses. Where the block keeps M7
# tracks for the chip, as routing blockages, only the strips between them are
# obstructed, and where its grid reaches M9 the supply pins are its own M8 and M9
# shapes, bump pads included, in place of the straps' ends at the edge.
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

set reserved {}
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend reserved [list [$box xMin] [$box xMax]]
  }
}
set reserved [lsort -integer -index 0 $reserved]

set supply_shapes {}
set top_grid 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        dict lappend supply_shapes [$net getName] [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer eq "M9"} {
          set top_grid 1
        }
      }
    }
  }
}

if {[llength $reserved] || $top_grid} {
  set handle [open $lef_path]
  set text [read $handle]
  close $handle

  if {$top_grid} {
    dict for {name shapes} $supply_shapes {
      set use [expr {[[$block findNet $name] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
      set pin "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
      foreach layer {M9 M8} {
        append pin "      LAYER $layer ;\n"
        foreach shape $shapes {
          lassign $shape shape_layer x0 y0 x1 y1
          if {$shape_layer eq $layer} {
            append pin "        RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;\n"
          }
        }
      }
      append pin "    END\n  END $name\n"
      if {![regsub "  PIN $name\n.*?  END $name\n" $text $pin text]} {
        error "abstract: no pin $name to replace"
      }
    }
    foreach layer {M8 M9} {
      if {![regsub "    LAYER $layer ;\n(     RECT \[^\n\]*\n)+" $text "" text]} {
        error "abstract: no $layer obstruction to replace"
      }
    }
  }

  if {[llength $reserved]} {
    set strips ""
    set x [$die xMin]
    foreach span $reserved {
      lassign $span x0 x1
      if {$x0 > $x} {
        append strips "     RECT  [microns $x] [microns [$die yMin]] [microns $x0] [microns [$die yMax]] ;\n"
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      append strips "     RECT  [microns $x] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;\n"
    }
    if {![regsub "    LAYER M7 ;\n(     RECT \[^\n\]*\n)+" $text "    LAYER M7 ;\n$strips" text]} {
      error "abstract: no M7 obstruction to replace"
    }
  }

  set handle [open $lef_path w]
  puts -nonewline $handle $text
  close $handle
  puts "Abstract: [llength $reserved] M7 strips kept free, supply pins on M8 and M9: $top_grid"
}

# SUPPLY PINS AT THE LANDINGS
# A partition is reached from above only where the top's M7 straps cross its M6 straps,
# at x = offset + k * pitch (flow/dde_partition/settings.tcl, PDN), and its own IR run is
# fed at those points alone. Its supply pins are those crossings, so that a level above
# that draws the partition's current from its pins draws it at every landing. The rest
# of each strap stays inside the M6 obstruction.
if {[info exists landing_pin_width]} {
  set handle [open $lef_path]
  set text [read $handle]
  close $handle
  set half [expr {$landing_pin_width / 2}]
  foreach {name offset} [list VDD $landing_offset_vdd VSS $landing_offset_vss] {
    if {![regexp "  PIN $name\n.*?  END $name\n" $text pin]} {
      error "abstract: no pin $name"
    }
    if {![regexp "      LAYER M6 ;\n((?:        RECT \[^\n\]*\n)+)" $pin -> rects]} {
      error "abstract: pin $name has no M6 straps"
    }
    set pieces ""
    set count 0
    foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $rects] {
      set strap 0
      for {set k 0} {$offset + $k * $landing_pitch + $half <= $x1} {incr k} {
        set x [expr {$offset + $k * $landing_pitch}]
        if {$x - $half >= $x0} {
          append pieces "        RECT  [format %.3f [expr {$x - $half}]] $y0 [format %.3f [expr {$x + $half}]] $y1 ;\n"
          incr strap
        }
      }
      if {!$strap} {
        error "abstract: the $name strap at y = $y0 um meets no landing"
      }
      incr count $strap
    }
    set landed [string map [list $rects $pieces] $pin]
    set text [string map [list $pin $landed] $text]
    puts "Abstract: $name pins at $count landings"
  }
  set handle [open $lef_path w]
  puts -nonewline $handle $text
  close $handle
}
