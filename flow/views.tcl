source flow/load.tcl
open_checkpoint $build/6_final.odb
file mkdir $build/views

# TIMING VIEW
# One corner a session from the extracted layout, and no driving cell on the ports, so
# that each view keeps its own clock-to-output and no arc carries the driver's delay.
set ::clock_tree_built 1
set ::views_without_driver 1
read_constraints $abstract_sdc

# Function holds the scan enable and the chain inputs by case analysis, which would
# leave them without arcs in the view. The level above times its shift mode through
# this same view, so the constants are taken off here.
unset_case_analysis [get_ports {scan_en scan_in*}]

# extract_parasitics fills the database only, and the timer sees its wires once they
# are read back from a SPEF. That read comes after the constraints, so that the port
# loads count.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/views/${design}_$corner.spef
read_spef $build/views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  write_verilog $build/views/$design.v
}
