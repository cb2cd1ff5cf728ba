source flow/load.tcl

read_verilog $build/1_synth.v
link_design $design
prepare_design
source flow/scan_swap.tcl
read_constraints $sdc_func

# OUTLINE
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster dde_partition]
set partition_width [expr {double([$partition_master getWidth]) / $units}]
set partition_height [expr {double([$partition_master getHeight]) / $units}]
set channel [expr {ceil($partition_width / $landing_pitch - 1e-6) * $landing_pitch - $partition_width}]
if {$channel > $widest_channel} {
  error "the channel between partitions would be $channel um"
}
set die_width [expr {2 * $partition_width + $channel}]
set die_height [expr {ceil($die_width / $aspect_ratio / $row_height - 1e-6) * $row_height}]
set spine_bottom $partition_height
set spine_top [expr {$die_height - $partition_height}]
puts [format "Outline: die %.3f x %.3f um, spine %.3f um, channel %.3f um" $die_width $die_height [expr {$spine_top - $spine_bottom}] $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
foreach {name row column} $partitions {
  set x [expr {$column eq "west" ? 0 : $partition_width + $channel}]
  set y [expr {$row eq "south" ? 0 : $spine_top}]
  set orientation [expr {$row eq "south" ? "R0" : "MX"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# SPINE MACROS
# Centred in the spine on the M4 pin grid.
set macro_height 84.0
set macro_y [expr {round(($spine_bottom + ($spine_top - $spine_bottom - $macro_height) / 2) / 0.048) * 0.048}]
set row_x $macro_x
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
  set orientation [expr {$position % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $row_x $macro_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set row_x [expr {$row_x + $width}]
  if {$position % 2 == 0} {
    set row_x [expr {$row_x + $pin_channel}]
  }
  incr position
}

# A macro or partition outside the die or over another stops the flow.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set die [$block getDieArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] lies outside the die"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "[$inst getName] was not placed"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "[$inst getName] and [$other getName] overlap"
    }
  }
}

# ROWS AND TAPS
# Rows in the narrow channel between partitions are dropped, since no strap reaches them.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_tag \
  -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 4.0

# M7 RESERVATION
set m7 [[ord::get_db_tech] findLayer M7]
set dbu_height [$die yMax]
for {set centre 0.0} {$centre <= $die_width + 1e-6} {set centre [expr {$centre + $m7_reserved_pitch}]} {
  set left [expr {max(0.0, $centre - $m7_reserved_width / 2)}]
  set right [expr {min($die_width, $centre + $m7_reserved_width / 2)}]
  odb::dbObstruction_create $block $m7 [expr {round($left * $units)}] 0 [expr {round($right * $units)}] $dbu_height
}

# PINS
# A port belongs to the group with the longest matching prefix. Pins of one group are
# spread evenly over their span of the spine's edge, on M4 tracks, in port order.
set track_pitch 0.048
set track_offset 0.012
set pin_depth 0.24
set groups {}
foreach {edge spans} [list west $west_pins east $east_pins] {
  foreach {prefix start end} $spans {
    dict set groups $prefix [list $edge $start $end]
  }
}
set members [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set best ""
  foreach prefix [dict keys $groups] {
    if {[string match ${prefix}* $name] && [string length $prefix] > [string length $best]} {
      set best $prefix
    }
  }
  if {$best eq ""} {
    error "pin $name belongs to no group"
  }
  dict lappend members $best $name
}
set spine_height [expr {$spine_top - $spine_bottom}]
dict for {prefix names} $members {
  lassign [dict get $groups $prefix] edge start end
  set names [lsort -dictionary $names]
  set count [llength $names]
  set low [expr {$spine_bottom + $start * $spine_height}]
  set span [expr {($end - $start) * $spine_height}]
  set x [expr {$edge eq "west" ? $pin_depth / 2 : $die_width - $pin_depth / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set y [expr {$count > 1 ? $low + $span * $index / ($count - 1) : $low}]
    set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name [lindex $names $index] -layer $pin_layer -location [list $x $y] -pin_size [list $pin_depth 0.024]
  }
}

# REPORT
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set handle [open $build/reports/2_floorplan.txt w]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "spine_um %.3f" $spine_height]
puts $handle [format "channel_um %.3f" $channel]
puts $handle [format "utilization %.4f" [expr {$area / ([$core dx] * [$core dy] / $units / $units)}]]
close $handle

write_db $build/2_floorplan.odb
