source flow/load.tcl
open_checkpoint $build/4_place.odb
file mkdir $build/abstract

# TIMING VIEW
# One corner a session, and no driving cell on the ports, so that each view keeps its own
# clock-to-output and no arc carries the driver's delay.
set ::views_without_driver 1
read_constraints $abstract_sdc

# Function holds the scan enable and the chain inputs by case analysis, which would
# leave them without arcs in the view, and the top times its shift mode through it.
unset_case_analysis [get_ports {scan_en scan_in*}]

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $build/abstract/${design}_$corner.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
