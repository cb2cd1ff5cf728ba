`verilator_config
// Scan inputs reach the chains only after stitching in layout.
lint_off -rule UNUSEDSIGNAL -file "*dde_partition.sv" -match "*'scan_in'*"
