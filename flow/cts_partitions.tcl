# PARTITION BRANCHES
# A partition's registers are clocked its view's max_clock_tree_path after its pin. Each
# pin gets a chain of partition_branch_buffer from the clock port, one every
# partition_branch_step um along the way. The registers on both sides are then brought
# to the latest of them: the top's tree waits behind delay buffers at its root, and an
# early partition behind delay buffers ahead of its pin.
set latency ""
foreach lib [string map [list @ SS] $block_libs] {
  set text [read [set handle [open $lib]]]
  close $handle
  if {[regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(scalar\)\s*\{\s*values\s*\(\s*"([0-9.]+)"} $text -> latency]} {
    break
  }
}
if {$latency eq ""} {
  error "no max_clock_tree_path in $block_libs"
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [$port_box xMin]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

# CLOCK PORT BUFFER
# The clock port drives one buffer beside its pin, ahead of the tree's root and the
# partition branches, so that the pin carries one buffer input and no wire, as the
# timing views' lumped pin capacitance says (top run 14: every clk port 12 to 16 ps off
# in the view check at SS).
set units [$block getDbUnitsPerMicron]
estimate_parasitics -placement
insert_buffer -buffer_cell $clock_port_buffer -net [get_nets [[[$block findBTerm clk] getNet] getName]] \
  -location [list [expr {double($port_x) / $units + $clock_port_buffer_inset}] [expr {double($port_y) / $units}]] \
  -buffer_name clock_port_buffer -net_name clock_port_net
set port_iterms [[[$block findBTerm clk] getNet] getITerms]
if {[llength $port_iterms] != 1} {
  error "the clock port drives [llength $port_iterms] pins, expected its buffer alone"
}
set port_buffer [[lindex $port_iterms 0] getInst]
set port_net [[$port_buffer findITerm Y] getNet]
$port_net setSigType CLOCK
set step [expr {round($partition_branch_step * 1000)}]
set master [[ord::get_db] findMaster $partition_branch_buffer]

# Each branch runs up or down the west edge first, then along the partition's edge in
# the strip that the spine's SRAMs leave free. Every branch is made as long as the
# longest, with the same number of buffers: a shorter one runs past its pin and back.
# The branches then match at every corner, where delay buffers would not.
set centre_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set lane_x [expr {$port_x + 3000}]
set longest 0
foreach pin $partition_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set lane_y [expr {$pin_y + ($pin_y < $centre_y ? 1 : -1) * 3000}]
  set longest [expr {max($longest, abs($lane_y - $port_y) + abs($pin_x - $lane_x))}]
}
set count [expr {max(1, int(ceil(double($longest) / $step)))}]
set heads {}
set index 0
foreach pin $partition_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set lane_y [expr {$pin_y + ($pin_y < $centre_y ? 1 : -1) * 3000}]
  set rise [expr {abs($lane_y - $port_y)}]
  set run [expr {abs($pin_x - $lane_x)}]
  set detour [expr {($longest - $rise - $run) / 2.0}]
  set net $port_net
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {double($k) * $longest / $count}]
    if {$along <= $rise} {
      set x $lane_x
      set y [expr {$port_y + ($lane_y > $port_y ? 1 : -1) * $along}]
    } else {
      set past [expr {$along - $rise}]
      if {$past > $run + $detour} {
        set past [expr {2 * ($run + $detour) - $past}]
      }
      set x [expr {$lane_x + $past}]
      set y $lane_y
    }
    set buffer [odb::dbInst_create $block $master partition_clock_buffer_${index}_$k]
    set out [odb::dbNet_create $block partition_clock_${index}_$k]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    if {$k == 1} {
      lappend heads [$buffer findITerm A]
    }
    set net $out
  }
  $pin connect $net
  incr index
}
detailed_placement
global_connect

# Arrivals at the slow corner, as the gate balance reads them.
proc partition_arrivals {pins latency} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin $pins {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    lappend arrivals [expr {[get_property [get_pins $name] arrival_max_rise] + $latency}]
  }
  return $arrivals
}
# The median clk register of the top, the target of the gated branches too.
proc register_mean {} {
  set times {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  set times [lsort -real $times]
  return [lindex $times [expr {[llength $times] / 2}]]
}

set_propagated_clock [all_clocks]
set handle [open $build/reports/5_cts_partition_branches.txt w]
set arrivals [partition_arrivals $partition_pins $latency]
set mean [register_mean]
puts $handle [format "partition latency %.1f ps, top registers %.1f ps, partitions %s ps" $latency $mean [join $arrivals " "]]
set target [tcl::mathfunc::max $mean {*}$arrivals]

# The top's tree: every load of the port net but the partition chains. Each delay buffer
# goes between the port and the one before it.
set tree_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $heads $iterm] < 0} {
    lappend tree_loads $iterm
  }
}
if {![llength $tree_loads]} {
  error "the clock port drives no tree"
}
set round 0
while {$target - $mean > $partition_balance_step && $round < 40} {
  set pins {}
  foreach iterm $tree_loads {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -buffer_cell $partition_delay_buffer -load_pins $pins \
    -buffer_name tree_delay_$round -net_name tree_delay_net_$round
  set inserted [driver_of [[lindex $tree_loads 0] getNet]]
  if {$inserted eq "" || [[$inserted findITerm A] getNet] ne $port_net} {
    error "no delay buffer was inserted at the root of the tree"
  }
  set tree_loads [list [$inserted findITerm A]]
  estimate_parasitics -placement
  set mean [register_mean]
  incr round
}
puts $handle [format "top tree: %d delay buffers, registers at %.1f ps" $round $mean]
set target [tcl::mathfunc::max $mean {*}$arrivals]

# Early partitions wait behind delay buffers at their pins.
set index 0
foreach pin $partition_pins arrival $arrivals {
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  # One buffer gives its delay, and the rest of the gap is filled at that rate before
  # the last steps are taken one at a time.
  set round 0
  set step_delay 0
  while {$target - $arrival > $partition_balance_step && $round < 40} {
    set count 1
    if {$step_delay > 0} {
      set count [expr {max(1, int(($target - $arrival) / $step_delay))}]
    }
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell $partition_delay_buffer -load_pins [get_pins $name] \
        -buffer_name partition_delay_${index}_$round -net_name partition_delay_net_${index}_$round
      incr round
    }
    estimate_parasitics -placement
    set before $arrival
    set arrival [lindex [partition_arrivals [list $pin] $latency] 0]
    if {$step_delay == 0} {
      set step_delay [expr {max(1.0, $arrival - $before)}]
    }
  }
  puts $handle [format "%s: %d delay buffers, registers at %.1f ps" $name $round $arrival]
  incr index
}
close $handle
detailed_placement
