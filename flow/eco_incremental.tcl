source flow/corners.tcl

# MODE SESSIONS
# Each mode of eco_hold_modes is timed on its own constraints alone. The session below
# holds the function constraints; every other mode is timed in a child session of its
# own, on a copy of the database as it then stands, since constraints read over another
# mode's keep that mode's case analysis (the function constants on the chain inputs).
# Both kinds of session choose with the procedures here, and a child writes its choice
# to a file for the session below.
proc read_wires {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# The extracted wires are read before the constraints, since the port delays refer to
# the register nearest the mean clock arrival, which the constraints pick from the
# arrivals that the timer has then, as sign-off does from its SPEF; and again after
# them, so that the port loads count. The tightest hold paths from the inputs are
# reported, so that the log shows which inputs the mode times.
proc time_mode {mode spef} {
  read_wires $spef
  read_constraints constraints/$::design.$mode.sdc
  read_wires $spef
  puts "ECO mode $mode: constraints/$::design.$mode.sdc"
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay min -from [all_inputs] -group_path_count 8 -endpoint_path_count 1 -format summary
}

# Hold endpoints under eco_hold_margin, each with "buffer", or "keep" where its setup
# slack could not carry a delay buffer.
proc hold_endpoints {} {
  utl::redirectStringBegin
  report_checks -path_delay min -slack_max $::eco_hold_margin -group_path_count 5000 -endpoint_path_count 1 -format end
  set listing [utl::redirectStringEnd]
  set endpoints {}
  foreach line [split $listing "\n"] {
    if {[regexp {^(\S+/\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
      lappend endpoints $pin
    }
  }
  set chosen {}
  foreach pin [lsort -unique $endpoints] {
    if {![llength [get_pins -quiet $pin]]} {
      continue
    }
    set setup [get_property [get_pins $pin] slack_max]
    if {$setup ne "INF" && $setup < $::eco_setup_guard} {
      lappend chosen $pin keep
    } else {
      lappend chosen $pin buffer
    }
  }
  return $chosen
}

# The number of hold endpoints under eco_vt_hold_margin, and the buffers and inverters in
# LVT or SLVT on their paths, and the scan flops that launch them, each of which has an
# RVT twin of the same footprint and pins. A path with no cell between its registers
# (top run 21: -4.99 ps at FF from a QN straight to an SI) gets its launching flop in
# RVT, whose clock-to-output is the longer; a capturing flop is left as it is.
proc rvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^((?:BUF|INV|HB|SDFH)[A-Za-z0-9]*_ASAP7_75t_)(L|SL)$} $master -> stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${stem}R]
}

proc vt_candidates {} {
  set ends [find_timing_paths -path_delay min -slack_max $::eco_vt_hold_margin -group_path_count 1000 -endpoint_path_count 1]
  set chosen [dict create]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {NULL {}}} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
        continue
      }
      if {[rvt_twin $inst] ne "NULL"} {
        dict set chosen [$inst getName] 1
      }
    }
  }
  return [list [llength $ends] [dict keys $chosen]]
}

proc choose {query} {
  return [expr {$query eq "hold" ? [hold_endpoints] : [vt_candidates]}]
}

if {[info exists ::env(FLOW_ECO_MODE)]} {
  open_checkpoint $::env(FLOW_ECO_MODE_DB)
  set ::clock_tree_built 1
  time_mode $::env(FLOW_ECO_MODE) $::env(FLOW_ECO_MODE_SPEF)
  set handle [open $::env(FLOW_ECO_MODE_RESULT) w]
  puts $handle [choose $::env(FLOW_ECO_MODE_QUERY)]
  close $handle
  exit
}

# A mode's choice: made here for the function mode, whose constraints this session
# holds, and by a child session for any other.
proc mode_choice {mode query spef} {
  if {"constraints/$::design.$mode.sdc" eq $::sdc_func} {
    return [choose $query]
  }
  set copy $::build/reports/6_eco_hold_mode.odb
  set result $::build/reports/6_eco_hold_mode.txt
  file delete $result
  write_db $copy
  puts [exec env FLOW_ECO_MODE=$mode FLOW_ECO_MODE_DB=$copy FLOW_ECO_MODE_SPEF=$spef \
    FLOW_ECO_MODE_QUERY=$query FLOW_ECO_MODE_RESULT=$result \
    openroad -no_splash -exit flow/eco_incremental.tcl 2>@ stderr]
  set handle [open $result]
  set chosen [string trim [read $handle]]
  close $handle
  file delete $copy $result
  return $chosen
}


# THRESHOLD VOLTAGE SWAPS
# A child session (FLOW_ECO_VT_SWAPS names the list) makes the swaps that the session
# below chose on the routed database that it wrote (see HOLD BY THRESHOLD VOLTAGE).
if {[info exists ::env(FLOW_ECO_VT_SWAPS)]} {
  open_checkpoint $build/6_eco_hold.odb
  set block [ord::get_db_block]
  set handle [open $::env(FLOW_ECO_VT_SWAPS)]
  set swaps [read $handle]
  close $handle
  foreach {name master} $swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco Vt swap: no instance $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts "ECO Vt swap: $name to $master"
  }
  write_db $build/6_eco_hold.odb
  exit
}

open_checkpoint $build/$eco_hold_from.odb
set ::clock_tree_built 1
set_routing_layers -signal [join $route_signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# SNAPSHOT
# Each instance's cell and place, and each net's pins, as routed. Only the nets whose
# pins change or move are routed globally again, so the rest keep their guides.
proc instance_key {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set routed_instances [dict create]
foreach inst [$block getInsts] {
  dict set routed_instances [$inst getName] [instance_key $inst]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [net_key $net]
  }
}
global_route -start_incremental

# CLOCK MOVES
# Each register named in eco_clock_moves is clocked from the leaf net of its partner.
# The nets lose their wires before extraction, so they are timed with pin loads only.
foreach {register partner} $eco_clock_moves {
  set iterm [[$block findInst $register] findITerm CLK]
  set target [[[$block findInst $partner] findITerm CLK] getNet]
  set source [$iterm getNet]
  puts "ECO clock: $register from [$source getName] to [$target getName]"
  foreach net [list $source $target] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  $iterm disconnect
  $iterm connect $target
}

# PARASITICS
# The routed wires are extracted once and read back for each corner, since
# extract_parasitics alone leaves the timer with pin loads only (see time_mode).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set eco_spef $build/reports/6_eco_hold.spef
write_spef $eco_spef
time_mode func $eco_spef
report_worst_slack -max

# SLEW AND LOAD
# The routing stage repaired slew on global-route estimates. The long data wires are
# mended here on the extracted ones.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
report_check_types -max_slew -max_capacitance -violators

# FAR LOADS
# repair_design times a net by wire load models here (EST-0027), since the wires are read
# from SPEF, so a net whose slew rises along its wire stays over the limit at its far
# loads: in top run 19 place8439 (BUFx5) drove ten OAI22 pins 75 um away at 344 ps after
# repair_design, 327 ps after the ECO's routing, and sign-off read 0.3291 ns against
# 0.32. A net over the limit less eco_slew_margin at a load, whose pins are still as
# routed (so that its extracted wire stands), gets a buffer halfway between its driver
# and the centre of its far loads (those at least half as far as the farthest), which
# drives those loads. Clock nets are left to the clock tree, whose arrivals the ECO
# does not move.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set_max_transition [expr {$slew_limit * (1 - $eco_slew_margin / 100.0)}] [current_design]
utl::redirectStringBegin
report_check_types -max_slew -violators
set listing [utl::redirectStringEnd]
set_max_transition $slew_limit [current_design]
set far_nets [dict create]
foreach line [split $listing "\n"] {
  if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  if {[$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]]
      || [$net getSigType] eq "CLOCK" || [llength [get_property [get_pins $name] clocks]]
      || ![dict exists $routed_nets [$net getName]] || [dict get $routed_nets [$net getName]] ne [net_key $net]} {
    continue
  }
  dict set far_nets [$net getName] $net
}
set far_index 0
dict for {name net} $far_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  lassign [pin_xy $driver] dx dy
  set distances {}
  foreach load $loads {
    lassign [pin_xy $load] lx ly
    lappend distances [expr {abs($lx - $dx) + abs($ly - $dy)}]
  }
  set reach [tcl::mathfunc::max {*}$distances]
  set far_pins {}
  set sx 0
  set sy 0
  foreach load $loads distance $distances {
    if {$distance >= $reach / 2.0} {
      lassign [pin_xy $load] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
      lappend far_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
  }
  set count [llength $far_pins]
  set x [expr {($dx + $sx / double($count)) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {($dy + $sy / double($count)) / 2.0 / [$block getDbUnitsPerMicron]}]
  puts [format "ECO far loads: %s, %d of %d loads up to %.1f um away, buffer at (%.1f, %.1f) um" \
    $name $count [llength $loads] [expr {$reach / double([$block getDbUnitsPerMicron])}] $x $y]
  insert_buffer -buffer_cell $eco_far_buffer -load_pins $far_pins -location [list $x $y] \
    -buffer_name eco_far_$far_index -net_name eco_far_net_$far_index
  incr far_index
}
puts "ECO far loads: $far_index nets buffered"

# SETUP
# The routing stage repaired setup on global-route estimates, against the register that
# its constraints picked before any wire was timed; in top run 16 the inputs' budgets
# then counted from a register 28.8 ps from the one that sign-off took, and setup missed
# by 14.9 ps at SS. Setup is repaired here on the extracted wires.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
report_worst_slack -max

# DELAY BUFFERS
# Each endpoint under the margin gets a delay buffer right at its pin, up to four rounds
# a mode, unless its setup slack could not carry one. The function constraints are read
# again, after the repairs above, as a child reads its mode's.
foreach mode $eco_hold_modes {
  if {"constraints/$design.$mode.sdc" eq $sdc_func} {
    time_mode $mode $eco_spef
  }
  for {set round 1} {$round <= 4} {incr round} {
    set chosen [mode_choice $mode hold $eco_spef]
    set index 0
    set kept 0
    foreach {pin action} $chosen {
      if {$action eq "keep"} {
        incr kept
        continue
      }
      insert_buffer -buffer_cell $eco_delay_buffer -load_pins [get_pins $pin] \
        -buffer_name eco_late_${mode}_${round}_$index -net_name eco_late_net_${mode}_${round}_$index
      incr index
    }
    puts "ECO hold $mode round $round: [expr {[llength $chosen] / 2}] endpoints under the margin, $index buffered, $kept kept for setup"
    if {!$index} {
      break
    }
  }
}
report_worst_slack -max
report_worst_slack -min

# PLACEMENT
# Cells that kept their cell and place are locked, so that only new and resized cells
# move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_instances $name] && [dict get $routed_instances $name] eq [instance_key $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_instances $name] || [dict get $routed_instances $name] ne [instance_key $inst]} {
    lappend moved $inst
  }
}
set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_key $net])} {
    dict set touched $name 1
  }
}
puts "ECO: [llength $moved] cells new, resized or moved, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $build/reports/6_eco_hold_congestion.rpt

# The detailed router routes every guide again and reads the old wires as obstacles
# (1.8 million violations in its first pass, against 12,589 from scratch), so every
# signal wire is taken up. The untouched nets keep the guides of the first routing.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# DETAILED ROUTE
# The detailed router can stop on a pin without an access point (DRT-1231). That net
# loses its wires, and routing is run again.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {detailed_route -output_drc $build/reports/6_eco_hold_drc.rpt -verbose 1} message]
  if {!$failed} {
    break
  }
  puts "ECO detailed route attempt $attempt: $message"
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  foreach word [regexp -all -inline {[^\s()]+/[^\s()]+} $message] {
    set pin [get_pins -quiet $word]
    if {[llength $pin]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        puts "ECO: [$net getName] loses its wires"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
check_antennas -report_file $build/reports/6_eco_hold_antennas.rpt

write_db $build/6_eco_hold.odb

# HOLD BY THRESHOLD VOLTAGE
# After this routing a few scan hops still missed hold by a few ps, each through the
# delay buffers of the rounds above (top run 14: 9.3 ps at SS; top run 16: 3.0 and 2.0 ps
# at FF). The new wires are extracted, and each buffer or inverter in LVT or SLVT on a
# path under eco_vt_hold_margin becomes RVT, of the same footprint and pins, which needs
# no new routing; up to three rounds a mode, each chosen on that mode's constraints
# alone (see MODE SESSIONS). A swap that leaves a function setup path
# through the cell under eco_vt_setup_guard is taken back. extract_parasitics rewrites
# the routed wires in the database and drops the router's patches (30,700 Min_Area
# markers on M2 in top run 18), so the routed database was written above, the swaps are
# chosen here on the extracted copy, and a child session makes them on the written one.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set routed_spef $build/reports/6_eco_hold_routed.spef
write_spef $routed_spef

time_mode func $routed_spef
set vt_swapped [dict create]
foreach mode $eco_hold_modes {
  for {set round 1} {$round <= 3} {incr round} {
    lassign [mode_choice $mode vt $routed_spef] ends names
    set swaps 0
    foreach name $names {
      set inst [$block findInst $name]
      set twin [rvt_twin $inst]
      if {$twin eq "NULL" || [dict exists $vt_swapped $name]} {
        continue
      }
      dict set vt_swapped $name [[$inst getMaster] getName]
      $inst swapMaster $twin
      incr swaps
    }
    puts "ECO Vt $mode round $round: $ends endpoints under $eco_vt_hold_margin ps, $swaps cells made RVT"
    if {!$swaps} {
      break
    }
  }
}

# A swap that leaves a function setup path through the cell under the guard is taken
# back.
set restored 0
dict for {name master} $vt_swapped {
  set worst INF
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "INF" && $worst < $eco_vt_setup_guard} {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    incr restored
    puts "ECO Vt: $name back to $master, setup $worst ps"
  }
}
puts "ECO Vt: [dict size $vt_swapped] cells made RVT, $restored taken back for setup"
report_worst_slack -max
report_worst_slack -min
file delete $routed_spef

set swap_list $build/reports/6_eco_hold_vt_swaps.txt
set handle [open $swap_list w]
foreach name [lsort [dict keys $vt_swapped]] {
  set master [[[$block findInst $name] getMaster] getName]
  if {$master ne [dict get $vt_swapped $name]} {
    puts $handle [list $name $master]
  }
}
close $handle
set ::env(FLOW_ECO_VT_SWAPS) $swap_list
puts [exec openroad -no_splash -exit flow/eco_incremental.tcl 2>@ stderr]
