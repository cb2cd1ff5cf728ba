source flow/load.tcl
open_checkpoint $build/2_floorplan.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# VDD and VSS straps of one layer sit half a period apart. A stripe offset is the centre
# of the first strap.
set m7_gap [expr {$landing_pitch / 2 - $m7_width}]
set m8_gap [expr {$m8_pitch / 2 - $m8_width}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_gap -pitch $landing_pitch \
  -offset $landing_offset_vdd -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_gap -pitch $m8_pitch \
  -offset $m8_offset_vdd -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays break the cut spacing rule, so the pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $landing_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}

# PARTITION LANDINGS
# The top's M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dde_partition -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $landing_cut_pitch

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M9 MESH AND BUMP PADS
# pdngen has no checkerboard, so M9 and its V8 arrays are drawn here. The V8 cut pitch
# of 0.114 um keeps clear of the deck's spacing rule.
set m9 [[ord::get_db_tech] findLayer M9]
set m8 [[ord::get_db_tech] findLayer M8]
set v8 [[ord::get_db_tech] findLayer V8]
set via [odb::dbVia_create $block pad_via89]
set params [odb::dbViaParams]
$params setBottomLayer $m8
$params setCutLayer $v8
$params setTopLayer $m9
$params setXCutSize 40
$params setYCutSize 40
$params setXCutSpacing 74
$params setYCutSpacing 74
$params setNumCutCols 14
$params setNumCutRows 14
$params setXBottomEnclosure 19
$params setYBottomEnclosure 19
$params setXTopEnclosure 19
$params setYTopEnclosure 39
$via setViaParams $params

set columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set strap_step [expr {($pad_size - $m9_width) / ($pad_straps - 1)}]
set m9_gap [expr {$strap_step - $m9_width}]

# M8 straps of each net as pdngen drew them
foreach net {VDD VSS} {
  set m8_rows($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        lappend m8_rows($net) [list [$box yMin] [$box yMax]]
      }
    }
  }
  set m8_rows($net) [lsort -unique $m8_rows($net)]
}

# Pad columns: the pad's straps run on, as the pad's net, to within half a gap of the
# halfway line to the next pad of the column, which is of the other net.
set straps {}
set handle [open $build/reports/3_pdn_bumps.txt w]
for {set column 0} {$column < $columns} {incr column} {
  set centre_x [expr {$first_x + $column * $bump_pitch}]
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set centre_y [expr {$first_y + $row * $bump_pitch}]
    puts $handle [format "%s %.3f %.3f" $net $centre_x $centre_y]
    set bottom [expr {$row == 0 ? 0.0 : $centre_y - ($bump_pitch - $m9_gap) / 2}]
    set top [expr {$row == $rows - 1 ? $die_height : $centre_y + ($bump_pitch - $m9_gap) / 2}]
    for {set strap 0} {$strap < $pad_straps} {incr strap} {
      set x [expr {$centre_x - ($pad_size - $m9_width) / 2 + $strap * $strap_step}]
      lappend straps [list $net $x $bottom $top]
    }
  }
}
close $handle

# Between pad columns: full-height straps of alternate nets at the pad's step, and one
# more on the halfway line.
set side [expr {($pad_size - $m9_width) / 2}]
set offsets {}
for {set offset [expr {$side + $strap_step}]} {$offset + $m9_width + $m9_gap <= $bump_pitch / 2} \
  {set offset [expr {$offset + $strap_step}]} {
  lappend offsets $offset
}
set free_columns {}
for {set column 0} {$column < $columns} {incr column} {
  set centre_x [expr {$first_x + $column * $bump_pitch}]
  foreach offset [concat $offsets [expr {$bump_pitch / 2}]] {
    foreach x [list [expr {$centre_x - $offset}] [expr {$centre_x + $offset}]] {
      if {$x - $m9_width / 2 >= 0 && $x + $m9_width / 2 <= $die_width} {
        lappend free_columns [format %.3f $x]
      }
    }
  }
}
set index 0
foreach x [lsort -real -unique $free_columns] {
  lappend straps [list [expr {$index % 2 == 0 ? "VDD" : "VSS"}] $x 0.0 $die_height]
  incr index
}

# Each strap, with a V8 array on every M8 strap of its net that it covers.
foreach net {VDD VSS} {
  set swire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
foreach strap $straps {
  lassign $strap net x bottom top
  set left [expr {round(($x - $m9_width / 2) * $units)}]
  set right [expr {round(($x + $m9_width / 2) * $units)}]
  set bottom [expr {round($bottom * $units)}]
  set top [expr {round($top * $units)}]
  odb::dbSBox_create $swire($net) $m9 $left $bottom $right $top STRIPE
  foreach span $m8_rows($net) {
    lassign $span low high
    if {$low >= $bottom && $high <= $top} {
      odb::dbSBox_create $swire($net) $via [expr {($left + $right) / 2}] [expr {($low + $high) / 2}] STRIPE
    }
  }
}

# CHECKS
# A supply that does not reach every cell, macro and partition pin stops the flow.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/3_pdn_$net.rpt
}

write_db $build/3_pdn.odb
