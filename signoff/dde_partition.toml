include = ["signoff/dde_partition.limits.toml", "signoff/dde_partition.landings.toml"]
design = "designs/dde_partition.json"

[files]
synth = "build/dde_partition/1_synth.v"
odb = "build/dde_partition/6_final.odb"
gds = "build/dde_partition/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dde_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dde_partition.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The top's SRAM, for the bench, which runs the partition where it stands in the top.
[[macro]]
name = "fakeram7_256x256"

# PORT BUDGETS
# Every partition port is registered at its edge. Of each clk period the partition keeps
# 400 ps and the top's register, spine wires and repeaters get 600 ps.
[[timing.port]]
name = ["rst_n", "smp_*", "chirp_*", "pwr_*", "frame_*", "cfg_*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement, and the chains are stitched after it"
