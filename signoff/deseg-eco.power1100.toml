include = ["signoff/deseg.limits.toml", "signoff/deseg.bumps.toml"]
name = "deseg-eco-power1100"
design = "designs/deseg.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

# power of the kit-update ECO'd top in the speed grade's mode, on the bench's
# workload run at 909 ps; make signoff runs it with --only bench,power,goals
[files]
synth = "build/eco/deseg/synth/netlist.v"
def = "build/eco/deseg/final/final.def"
gds = "build/eco/deseg/final/final.gds"

[[corner]]
name = "SS"
rcx = "build/kit-eco/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit-eco/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit-eco/rcx_patterns.rules"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# each partition counts with its own power in this mode
[[macro]]
name = "lanebank"
lef = "build/eco/lanebank/views/lanebank.lef"
gds = "build/eco/lanebank/final/final.gds"
lib = { SS = "build/eco/lanebank/views/lanebank_SS.lib", TT = "build/eco/lanebank/views/lanebank_TT.lib", FF = "build/eco/lanebank/views/lanebank_FF.lib" }
report = "build/signoff/lanebank-eco-power1100/report.json"

[[mode]]
name = "func1100"
sdc = ["constraints/deseg.func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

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

[power]
mode = "func1100"
workload = "test=workload,seed=2 +period_ns=0.909"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after placement"

# 96.0 mW of SRAM allowance and 1.1 times the 77.3 mW that moves with the clock
[[goal]]
figure = "power_mw"
max = 181.0
