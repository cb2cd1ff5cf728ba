include = ["signoff/sprat_dde.limits.toml", "signoff/sprat_dde.bumps.toml"]
design = "designs/sprat_dde.json"
# The top holds four partitions and 45,000 cells of its own.
patience = 3

# The routed partition's views; early checks may name its placed abstract instead.
[vars]
partition_views = "build/dde_partition/views"

[files]
synth = "build/sprat_dde/1_synth.v"
odb = "build/sprat_dde/6_final.odb"
gds = "build/sprat_dde/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sprat_dde.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sprat_dde.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "dde_partition"
lef = "$partition_views/dde_partition.lef"
gds = "build/dde_partition/6_final.gds"
lib = { slow = "$partition_views/dde_partition_SS.lib", typical = "$partition_views/dde_partition_TT.lib", fast = "$partition_views/dde_partition_FF.lib" }

# SCAN PORT BUDGETS
# In function the chain outputs carry register values, with the budgets of the other
# outputs of their clock. The chain inputs are held low by case analysis there.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement, and the chains are stitched after it"
