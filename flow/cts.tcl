source flow/corners.tcl
open_checkpoint $build/4_place.odb
read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_rc_layer
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, whose arrival drifts
# from the registers'. Their clock pins are taken off before the tree and hung on the
# register tree after it. A hardened partition's clock pin is taken off as well: with the
# partitions' latency in their views, the tree builder padded the register tree with
# delay chains of over a nanosecond. Each partition gets a branch of its own after the
# tree (see PARTITION BRANCHES).
set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $sram_macros $master] >= 0} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  } elseif {[lsearch -exact $synthesis_blackboxes $master] >= 0} {
    set pin [$inst findITerm clk]
    lappend partition_pins $pin
    $pin disconnect
  }
}

# TREE
set clock_tree_options {}
if {[info exists clock_tree_flags]} {
  set clock_tree_options $clock_tree_flags
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none {*}$clock_tree_options

# LONE REGISTERS
# A sink cluster of one register gets no leaf buffer from the tree builder, so a register
# placed apart from the others (chirp_op[2], in the pin channel between two SRAMs) hung
# on a trunk net 75 um from its buffer. Each register on a net that also drives the tree
# gets a leaf buffer of its own beside it. A clock gate is neither: the tree builder hangs
# gates on trunk nets of its own on purpose.
proc drives_tree {iterm} {
  set inst [$iterm getInst]
  if {![string match {BUF*} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set lone 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set branches 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[drives_tree $iterm]} {
      incr branches
    } elseif {[[[$iterm getInst] getMaster] getType] eq "CORE" && [[$iterm getMTerm] getName] eq "CLK" &&
              ![string match {ICG*} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {!$branches} {
    continue
  }
  foreach iterm $registers {
    set register [$iterm getInst]
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [get_pins "[$register getName]/[[$iterm getMTerm] getName]"] \
      -buffer_name lone_leaf_$lone -net_name lone_leaf_net_$lone
    set leaf [$iterm getNet]
    $leaf setSigType CLOCK
    foreach pin [$leaf getITerms] {
      if {[$pin isOutputSignal]} {
        set buffer [$pin getInst]
      }
    }
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    puts "lone register [$register getName] on [$net getName] gets leaf buffer lone_leaf_$lone"
    incr lone
  }
}

# SRAM LEAVES
# Only leaves of the free-running tree qualify: an SRAM must never hang behind a gate.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The port buffer that a port's net drives.
proc driver_of_load {net} {
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "[$net getName] has [llength $loads] loads, not one port buffer"
  }
  return [[lindex $loads 0] getInst]
}

proc free_running {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

set lift [expr {[info exists gate_lift] && $gate_lift}]
set hang_srams {
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [free_running $net]} {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
if {![llength $leaves]} {
  error "the tree has no free-running leaf that drives registers"
}
# Each SRAM gets a buffer of its own beside its clock pin, driven from the tree
# sram_clock_lift levels above the nearest leaf. The SRAM then clocks a little ahead of
# the registers, which spares hold buffers on its inputs (50 ps of hold in its view) and
# gives its read path the time.
set handle [open $build/reports/5_cts_sram_leaves.txt w]
set index 0
foreach pin $sram_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $net
      set distance $d
    }
  }
  set leaf_buffer [driver_of $best]
  set parent [[$leaf_buffer findITerm A] getNet]
  for {set level 1} {$level < $sram_clock_lift} {incr level} {
    set above [driver_of $parent]
    if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} {
      break
    }
    set parent [[$above findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_top [[[$pin getInst] getBBox] yMax]
  $buffer setLocation [expr {int($x)}] [expr {$macro_top + int($macro_halo * 1000) + 540}]
  $buffer setPlacementStatus PLACED
  puts $handle [format "%s %s %s %.1f" [[$pin getInst] getName] [$parent getName] [$best getName] [expr {$distance / 1000.0}]]
  incr index
}
close $handle
detailed_placement
global_connect
}
# With gate_lift the free-running registers may be delayed, so the SRAMs are hung after
# the balance, on the leaves as they then stand.
if {!$lift} {
  eval $hang_srams
}

# GATED BRANCHES
# The tree builder balances each gate's branch on its own, and those registers came out
# about 25 ps ahead of the free-running ones, which hold the port registers. A gate whose
# registers are early by more than gate_balance_step gets a buffer ahead of its clock
# pin, for up to three rounds. The late arrival stands for the slow corner here, since
# an early one would come from the fast corner in this session.
proc gate_of {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Where the gated branches come out late (the top), gate_lift aligns the groups with the
# median register instead. A late gate's clock pin moves one level up the tree a round,
# to the net that drives its buffer, and an early group gets a buffer ahead of it. Only clk registers are measured: reg_clk has a tree of its own.
set rounds 3
if {[info exists gate_balance_rounds]} {
  set rounds $gate_balance_rounds
}
set measured [get_clocks clk]

# A lift is refused where the net above already has gate_lift_fanout loads, since each
# gate adds a stub to it, and a buffer left with no load is removed.
proc lift_gate {block gate lifted} {
  set pin [[$block findInst $gate] findITerm CLK]
  set below [$pin getNet]
  set driver [driver_of $below]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  set above [[$driver findITerm A] getNet]
  if {[llength [$above getBTerms]] || [lsearch -exact $lifted [$above getName]] >= 0 ||
      [llength [$above getITerms]] > $::gate_lift_fanout} {
    return ""
  }
  set name "$gate/CLK"
  disconnect_pin [get_nets -of_objects [get_pins $name]] [get_pins $name]
  connect_pin [get_nets [$above getName]] [get_pins $name]
  if {[llength [$below getITerms]] == 1} {
    set cell [get_cells [$driver getName]]
    set net [get_nets [$below getName]]
    disconnect_pin [get_nets [$above getName]] [get_pins [$driver getName]/A]
    disconnect_pin $net [get_pins [$driver getName]/Y]
    delete_instance $cell
    delete_net $net
  }
  return [$above getName]
}

# A load pin's place, and a leaf's loads halved along the longer side of their box
# until each part spans at most span (database units, width and height added).
proc pin_place {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc split_by_span {entries span} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] < 2 || $width + $height <= $span} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_by_span [lrange $sorted $half end] $span]]
}

set units [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set handle [open $build/reports/5_cts_gate_balance.txt w]
for {set round 1} {$round <= $rounds} {incr round} {
  estimate_parasitics -placement
  set groups [dict create]
  set free_leaves [dict create]
  foreach pin [all_registers -clock_pins -clock $measured] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate [gate_of $net]
    set time [get_property $pin arrival_max_rise]
    dict lappend groups $gate $time
    if {$gate eq ""} {
      dict lappend free_leaves [$net getName] $pin
    }
  }
  set free [dict get $groups ""]
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  if {$lift} {
    set all [lsort -real [concat {*}[dict values $groups]]]
    set target [lindex $all [expr {[llength $all] / 2}]]
  }
  set moved 0
  set lifts {}
  dict for {gate times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set action ""
    if {$gate ne "" && $target - $mean > $gate_balance_step} {
      insert_buffer -buffer_cell $gate_balance_buffer -load_pins [get_pins $gate/CLK] \
        -buffer_name gate_delay_${round}_$moved -net_name gate_delay_net_${round}_$moved
      set action delayed
      incr moved
    } elseif {$gate eq "" && $lift && $target - $mean > $gate_balance_step} {
      # The free-running registers share their leaves with clock gates, so each leaf's
      # registers get a leaf buffer of their own. A leaf whose registers span more than
      # free_leaf_span (width and height added) is halved along its longer side until
      # each part fits, and each part's buffer stands at its registers' centre: four such
      # buffers drove 17 to 20 registers over 89 to 121 um, 94.8 ps of clock slew at TT
      # against 60 (top run 16).
      set leaf 0
      dict for {name pins} $free_leaves {
        set entries [lmap pin $pins {list $pin {*}[pin_place $pin]}]
        foreach part [split_by_span $entries [expr {round($free_leaf_span * $units)}]] {
          set loads [lmap entry $part {lindex $entry 0}]
          insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $loads \
            -buffer_name free_delay_${round}_$leaf -net_name free_delay_net_${round}_$leaf
          set buffer [driver_of [[sta::sta_to_db_pin [lindex $loads 0]] getNet]]
          set sum_x 0
          set sum_y 0
          foreach entry $part {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
          }
          $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
          $buffer setPlacementStatus PLACED
          incr leaf
        }
      }
      set action "delayed at $leaf leaves"
      incr moved
    } elseif {$gate ne "" && $lift && $mean - $target > $gate_lift_step} {
      lappend lifts $gate
      set action lifted
    }
    puts $handle [format "round %d %-60s %4d %6.1f ps %+6.1f %s" $round [expr {$gate eq "" ? "free-running" : $gate}] [llength $times] $mean [expr {$mean - $target}] $action]
  }
  # Pins move after the buffers are in, since the resizer needs its parasitics whole.
  # One gate a net a round, so that each lift is timed before the next.
  set lifted {}
  foreach gate $lifts {
    set net [lift_gate $block $gate $lifted]
    if {$net ne ""} {
      lappend lifted $net
      incr moved
    } else {
      puts $handle "round $round $gate stays"
    }
  }
  if {!$moved} {
    break
  }
}

# The groups as they stand after the last round. A group still more than
# gate_balance_window from the median stops the stage.
if {$lift} {
  estimate_parasitics -placement
  set groups [dict create]
  foreach pin [all_registers -clock_pins -clock $measured] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict lappend groups [gate_of [[sta::sta_to_db_pin $pin] getNet]] [get_property $pin arrival_max_rise]
    }
  }
  set all [lsort -real [concat {*}[dict values $groups]]]
  set target [lindex $all [expr {[llength $all] / 2}]]
  set outside {}
  dict for {gate times} $groups {
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
    puts $handle [format "final %-60s %4d %+6.1f" [expr {$gate eq "" ? "free-running" : $gate}] [llength $times] $offset]
    if {abs($offset) > $gate_balance_window} {
      lappend outside $gate
    }
  }
  if {[llength $outside]} {
    close $handle
    error "clock groups more than $gate_balance_window ps from the median register: $outside"
  }
}
close $handle
detailed_placement
if {$lift} {
  eval $hang_srams
}

# PARTITION BRANCHES
if {[llength $partition_pins]} {
  source flow/cts_partitions.tcl
}
unset_propagated_clock [all_clocks]

# CONSTRAINTS AFTER THE TREE
# The SDC is read again so that the port delays count from the registers' mean arrival.
# The scan enable is then freed, so that shift paths are repaired for hold as well.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew > $build/reports/5_cts_skew_before_repair.txt

# SCAN INPUT HOLD
# The flow can't time the scan inputs into chain heads behind a clock gate: function
# holds scan_in by case analysis, and with scan_en at 1 the gates pass no edge in
# OpenSTA. Sign-off found those heads short of hold in shift, so each scan input gets
# the delay buffers of scan_input_delay_buffers after its port buffer, beside its loads,
# so that the port buffer drives the long wire. Shift's setup budget on these paths is
# several nanoseconds.
if {[info exists scan_input_delay_buffers]} {
  set index 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set previous [driver_of_load [$bterm getNet]]
    foreach cell $scan_input_delay_buffers {
      set net [[$previous findITerm Y] getNet]
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} {
        error "scan_input_delay_buffers: no cell $cell"
      }
      set buffer [odb::dbInst_create $block $master scan_in_delay_$index]
      set delayed [odb::dbNet_create $block scan_in_delay_net_$index]
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $delayed
          lassign [$iterm getAvgXY] found x y
          if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
          }
          incr sum_x $x
          incr sum_y $y
          incr loads
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation [expr {$sum_x / max(1, $loads)}] [expr {$sum_y / max(1, $loads)}]
      $buffer setPlacementStatus PLACED
      set previous $buffer
      incr index
    }
  }
  global_connect
  puts "Inserted $index scan input delay buffers"
}
estimate_parasitics -placement

# REPAIR
set hold_repair_options {}
if {[info exists hold_buffer_percent]} {
  set hold_repair_options [list -max_buffer_percent $hold_buffer_percent]
}
# The chain inputs are released while repair_design buffers their wires, as in placement.
unset_case_analysis [get_ports scan_in*]
repair_design
set_case_analysis 0 [get_ports scan_in*]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing $build/reports/5_cts_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
report_tns -min >> $timing
report_clock_skew >> $timing
report_checks -path_delay max -format full_clock -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -format full_clock -fields {slew cap fanout} -digits 1 >> $timing
report_design_area >> $timing

write_db $build/5_cts.odb
