source flow/load.tcl
open_checkpoint $build/$::env(FLOW_LAST_ROUTING).odb
set block [ord::get_db_block]

# ORPHANED SCAN OUTPUT NETS
# The scan outputs were tied low in the netlist, through a buffer each, until the chains
# took them over. The buffers stay behind on nets that still carry the ports' names,
# which the written netlist reads as a second driver on each scan output. Those nets
# are renamed. Removing the buffers instead left M1 stubs of the tie net that break
# the minimum area rule.
set renamed 0
foreach net [$block getNets] {
  if {![llength [$net getBTerms]] && [$block findBTerm [$net getName]] ne "NULL"} {
    $net rename "[string map {[ _ ] {}} [$net getName]]_unused"
    incr renamed
  }
}
puts "Renamed $renamed nets that carried a port's name"

# HOLD BY THRESHOLD VOLTAGE
# Sign-off times the gated registers in shift mode, which the flow's sessions can't
# (the clock gates pass no edge with scan_en at 1), and found scan inputs short of hold
# into gated chain heads. The scan input buffers and the cells in hold_vt_swaps become
# RVT, of the same footprint and pins, which needs no new routing.
set swaps {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      lappend swaps [$iterm getInst]
    }
  }
}
foreach name $hold_vt_swaps {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "hold_vt_swaps: no instance $name"
  }
  lappend swaps $inst
}
foreach inst $swaps {
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem tag]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}R]
    puts "Vt swap: [$inst getName] $master to ${stem}R"
  }
}

# FILLER CELLS
# Every row is filled and the taps stay, as the layout checks want.
filler_placement $filler_cells
global_connect
check_placement -verbose

# OUTPUTS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
