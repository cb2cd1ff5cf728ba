source flow/load.tcl
open_checkpoint $build/6_route.odb

# FILLER CELLS
# Every row is filled and the taps stay, as the layout checks want.
filler_placement $filler_cells
global_connect
check_placement -verbose

# OUTPUTS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
