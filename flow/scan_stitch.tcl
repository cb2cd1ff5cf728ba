# SCAN CHAINS
# Chains are stitched by location after global placement. Each clock domain gets its own
# chains, split evenly. The domain's flops are cut into horizontal strips, one a chain,
# and a chain runs west to east through its strip in columns of scan_band, up and down
# in turn, so that its hops stay short and it ends near the east edge, where the top's
# chain outputs are. SDFH has only QN, so every hop inverts.
set block [ord::get_db_block]

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

set report [open $build/reports/scan_chains.txt w]
dict for {root chains} $scan_chains {
  if {![dict exists $domains $root]} {
    continue
  }
  set flops [lsort -integer -index 1 [lsort -integer -index 0 [dict get $domains $root]]]
  set count [llength $chains]
  set total [llength $flops]
  set column_width [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set ordered {}
    foreach entry [lrange $flops $first $last] {
      lassign $entry x y inst
      set column [expr {$x / $column_width}]
      lappend ordered [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set members {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
      lappend members [lindex $entry 2]
    }

    # A chain must not end on a synchronizer's first stage.
    set index [expr {[llength $members] - 1}]
    while {$index > 0 && [string match *first_stage* [[lindex $members $index] getName]]} {
      incr index -1
    }
    set keeper [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $keeper

    set port [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $scan_out disconnect
    $scan_out connect $net
    puts $report "chain $port $root [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
}
close $report

# Tie cells left with no load once the chain outputs moved are removed.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
