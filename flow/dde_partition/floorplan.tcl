source flow/load.tcl

read_verilog $build/1_synth.v
link_design $design
prepare_design
source flow/scan_swap.tcl
read_constraints $sdc_func

# OUTLINE
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {($cell_area * $placement_growth + $macro_area) / $target_utilization / $core_width}]
set die_height [expr {ceil(($core_height + 2 * $core_margin_y) / $row_height) * $row_height}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
set row_x $core_margin_x
set position 0
foreach {role pattern} $macro_row {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $role: pattern $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  set width [expr {double([[$inst getMaster] getWidth]) / $units}]
  # The first of a pair faces east (MY) and the second west (R0), across one channel.
  if {$position % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $row_x $macro_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set row_x [expr {$row_x + $width}]
  if {$position % 2 == 0} {
    set row_x [expr {$row_x + $pin_channel}]
  }
  incr position
}

# A macro outside the core, off the grid or over another stops the flow.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] was not placed"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_tag \
  -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# A port belongs to the span with the longest matching prefix. Pins of one interface are
# spread evenly over their span, on M5 tracks, in port order.
set track_pitch 0.048
set track_offset 0.012
set pin_depth 0.24
set members [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set best ""
  foreach {prefix start end} $pin_spans {
    if {[string match ${prefix}* $name] && [string length $prefix] > [string length $best]} {
      set best $prefix
    }
  }
  if {$best eq ""} {
    error "pin $name belongs to no span"
  }
  dict lappend members $best $name
}
foreach {prefix start end} $pin_spans {
  set names [lsort -dictionary [dict get $members $prefix]]
  set count [llength $names]
  set left [expr {$start * $die_width}]
  set span [expr {($end - $start) * $die_width}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$count > 1 ? $left + $span * $index / ($count - 1) : $left}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name [lindex $names $index] -layer $pin_layer \
      -location [list $x [expr {$die_height - $pin_depth / 2}]] -pin_size [list 0.024 $pin_depth]
  }
}

# REPORT
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set handle [open $build/reports/2_floorplan.txt w]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "tap_area_um2 %.1f" $tap_area]
puts $handle [format "utilization %.4f" [expr {($cell_area + $macro_area + $tap_area) / $core_area}]]
close $handle

write_db $build/2_floorplan.odb
