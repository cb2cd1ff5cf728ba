source flow/load.tcl
open_checkpoint $build/6_final.odb
file mkdir $build/views

# TIMING VIEW
# One corner a session from the extracted layout, and no driving cell on the ports, so
# that each view keeps its own clock-to-output and no arc carries the driver's delay.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
set ::views_without_driver 1
read_constraints $abstract_sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  write_verilog $build/views/$design.v
}
