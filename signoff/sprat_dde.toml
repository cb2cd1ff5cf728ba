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
# The scan ports have a budget in shift only, which the limits give for every port. In
# function the chain inputs are held low by case analysis, and the chain outputs, which
# are read only in shift, have a false path for setup.

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement, and the chains are stitched after it"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[0]", "m_axis_tdata[1]", "m_axis_tdata[2]", "m_axis_tdata[3]", "m_axis_tdata[4]", "m_axis_tdata[14]", "m_axis_tdata[15]", "m_axis_tdata[16]", "m_axis_tdata[17]", "m_axis_tdata[18]", "m_axis_tdata[19]", "m_axis_tdata[20]", "m_axis_tdata[30]", "m_axis_tdata[31]", "m_axis_tdata[32]", "m_axis_tdata[33]", "m_axis_tdata[34]", "m_axis_tdata[35]", "m_axis_tdata[36]", "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[48]", "m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "each 16-bit sum is the pass-6 join (a + b) << 5 of two 8-bit values, so bits 4:0 and 15:14 of every sum are 0 (the Sprat-DDE specification, Tree sum)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte address whose bits 1:0 are ignored (the Sprat-DDE interface, Register port)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage_reg_reset_sync", "u_reg_reset_sync_core.first_stage_reg_reset_sync"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the two-flop reset synchronizers of the clk and reg_clk domains"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync_port.first_stage_reg_reset_sync"]
modes = ["func"]
reason = "reg_rst_n is asynchronous and reaches only the register port's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level_reg", "u_reg_port.request_level_reg"]
reason = "the register port's request and acknowledge are levels that toggle once a transfer, each taken into the other clock through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write_reg", "u_reg_port.hold_word[*]_reg", "u_reg_port.hold_wdata[*]_reg"]
to = ["access_write_reg", "access_word[*]_reg", "access_wdata[*]_reg", "u_reg_file.offset_high_reg"]
reason = "held in reg_clk from the request toggle until the acknowledge returns, and loaded in clk only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["access_rdata[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "held in clk from the access until the next request, and loaded in reg_clk only on the synchronized acknowledge toggle"
