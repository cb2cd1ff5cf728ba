`verilator_config

// chains 32 to 51 are stitched in layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/sprat_dde.sv" -match "*'scan_in'[51:32]*"

// byte address, bits 1:0 ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/dde_reg_port.sv" -match "*'reg_addr'[1:0]*"
