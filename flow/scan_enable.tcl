# SCAN ENABLE TREE
# The scan enable reaches every scan flop, clock gate and partition. Its pins are cut
# into regions of at most scan_enable_fanout by halving the longer side at the median,
# each region gets a buffer at its centre, and the buffers are grouped the same way
# until one is left, which the port buffer drives. The resizer's own buffering of this
# net left 0.335 ns of slew at FF on 13 pins of the routed partition.
set block [ord::get_db_block]

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

proc split_region {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_region [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_region [lrange $sorted $half end] $limit]]
}

set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "scan_en drives [llength $port_loads] pins, not its port buffer alone"
}
set root [[[lindex $port_loads 0] getInst] findITerm Y]
set root [$root getNet]
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [pin_point $iterm]
  }
}
set level 0
set created 0
while {[llength $sinks] > 1} {
  set master [[ord::get_db] findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
  set parents {}
  set index 0
  foreach region [split_region $sinks $scan_enable_fanout] {
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach point $region {
      lassign $point x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $region]}] [expr {$sum_y / [llength $region]}]
    $buffer setPlacementStatus PLACED
    lappend parents [pin_point [$buffer findITerm A]]
    incr index
    incr created
  }
  set sinks $parents
  incr level
}
global_connect
puts "Scan enable tree: $created buffers in $level levels"
