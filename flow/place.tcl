source flow/load.tcl
open_checkpoint $build/3_pdn.odb
read_constraints $sdc_func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl
check_constraints

# PORT BUFFERS
# buffer_ports skips the scan inputs, which the SDC holds by case analysis, so each gets
# its own buffer.
buffer_ports -inputs -outputs
foreach port [get_ports {scan_en scan_in[*]}] {
  set name [get_full_name $port]
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    set base [string map {[ _ ] {}} $name]
    insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_$primary_tag -buffer_name ${base}_buffer -net_name ${base}_buffered
  }
}
source flow/scan_enable.tcl

# REPAIR
# The resizer leaves nets under case analysis alone, so the scan enable and chain inputs
# are released while repair_design buffers them for slew, load and fanout.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_in[*]}]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing $build/reports/4_place_timing.txt
report_worst_slack -max > $timing
report_tns >> $timing
report_wns >> $timing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $timing
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $timing

set flavours [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> tag]} {
    dict incr flavours $tag
    incr cells
  }
}
set handle [open $build/reports/4_place_flavours.txt w]
dict for {tag count} $flavours {
  puts $handle [format "%s %d %.4f" $tag $count [expr {double($count) / $cells}]]
}
close $handle

write_db $build/4_place.odb
