# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit's SRAMs come with a typical view only, so they carry a 10% derate each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# DRIVERS AND LOADS
# The partition's views for the top are written without a driving cell, which would
# otherwise be counted into every arc of the timing model.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]
