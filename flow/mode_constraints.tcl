source flow/load.tcl
set mode $::env(FLOW_MODE)
open_checkpoint $build/6_final.odb

# The port delays refer to the register nearest the mean clock arrival, which the
# constraints find on the extracted layout, as sign-off does. extract_parasitics fills
# the database only, so the timer reads the wires back from a SPEF before the
# constraints; with pin loads only they picked another register.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build/views/${design}_$mode.constraints.spef
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_constraints constraints/$design.$mode.sdc
write_sdc -no_timestamp $build/views/$design.$mode.sdc
