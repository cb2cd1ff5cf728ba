# SCAN FLOPS
# Every flop but the reset synchronizers becomes the kit's muxed scan flop of the same
# drive and flavour. SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the netlist has no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive tag]} {
    continue
  }
  set name [$inst getName]
  if {[string match *_reset_sync $name]} {
    lappend kept $name
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set handle [open $build/reports/scan_swap.txt w]
puts $handle "scan flops $swapped"
puts $handle "reset synchronizer flops [llength $kept]"
foreach name [lsort $kept] {
  puts $handle "  $name"
}
close $handle
puts "Scan swap: $swapped flops, [llength $kept] reset synchronizer flops kept"
