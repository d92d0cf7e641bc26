include = ["signoff/deseg.limits.toml", "signoff/deseg.bumps.toml"]
design = "designs/deseg-metal-eco.json"
patience = 4

# axi_clk is divided by two from clk outside the block and arrives in phase
# with it, so paths between them are synchronous
related_clocks = [["clk", "axi_clk"]]

# the metal-only ECO's layout, on the kit-update ECO'd top and partition;
# -D root=... and -D start=... judge another run of the same change
[vars]
root = "build/metal-eco"
start = "build/eco/deseg/final/final.def"
partition = "build/eco/lanebank"

[files]
synth = "$root/deseg/synth/netlist.v"
def = "$root/deseg/final/final.def"
gds = "$root/deseg/final/final.gds"

# the kit update's extraction rules at every corner
[[corner]]
name = "SS"
rcx = "build/kit-eco/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit-eco/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit-eco/rcx_patterns.rules"

[frozen]
start = "$start"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the functional change is made in metal alone on the kit-update ECO'd top, from its spare cells, so that a respin keeps every base layer, the modem's pins and the clock tree"

# not a cell of the start may be added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "lanebank"
lef = "$partition/views/lanebank.lef"
gds = "$partition/final/final.gds"
lib = { SS = "$partition/views/lanebank_SS.lib", TT = "$partition/views/lanebank_TT.lib", FF = "$partition/views/lanebank_FF.lib" }
report = "build/signoff/lanebank-eco/report.json"

# The functional constraints take the clock period from CLK_PERIOD_PS:
# func at the requirements' 1.0 GHz, func1100 the 1.1 GHz speed grade
# (the plan, section Release 1.3), with each budget scaled as they say.
[[mode]]
name = "func"
sdc = ["constraints/deseg.func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "func1100"
sdc = ["constraints/deseg.func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/deseg.shift.sdc"]

# the speed grade's clocks, a project setting beside the specification's
# limits: axi_clk still divided by two from clk, uncertainty as in func
[[timing.clock]]
name = "clk"
modes = ["func1100"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func1100"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

# The speed grade's port budgets keep func's share of their clock's period
# and its least budgets (the plan, section Release 1.3). The other ports
# keep half of clk's period, as func's 500 ps, whichever clock times them.

[[timing.port]]
name = "dec_*"
modes = ["func1100"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ro_*"
modes = ["func1100"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "desc_*"
modes = ["func1100"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sts_*"
modes = ["func1100"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["func1100"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func1100"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after placement"

# ports that the interface leaves without function
[[allow]]
what = "unread_input"
names = ["desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "descriptor bits [63:53] are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so address bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the one writable register, CTRL, holds LANE_EN in byte 0, so the other bytes and their strobes have no effect"

[[allow]]
what = "constant_output"
names = ["sts_data[18]", "sts_data[19]", "sts_data[20]", "sts_data[21]", "sts_data[22]", "sts_data[23]", "sts_data[24]", "sts_data[25]", "sts_data[26]", "sts_data[27]", "sts_data[28]", "sts_data[29]", "sts_data[30]", "sts_data[31]"]
reason = "status bits [31:18] are reserved and zero"

# power on the workload at TT, 25% below release 1.0's 231.12 mW
[[goal]]
figure = "power_mw"
max = 173.3
