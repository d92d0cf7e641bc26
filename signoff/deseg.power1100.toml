include = ["signoff/deseg.limits.toml", "signoff/deseg.bumps.toml"]
name = "deseg-power1100"
design = "designs/deseg.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

# power of the base top in the speed grade's mode, on the bench's workload run at
# 909 ps; make signoff runs it with --only bench,power,goals
[files]
synth = "build/deseg/synth/netlist.v"
def = "build/deseg/final/final.def"
gds = "build/deseg/final/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# each partition counts with its own power in this mode
[[macro]]
name = "lanebank"
lef = "build/lanebank/views/lanebank.lef"
gds = "build/lanebank/final/final.gds"
lib = { SS = "build/lanebank/views/lanebank_SS.lib", TT = "build/lanebank/views/lanebank_TT.lib", FF = "build/lanebank/views/lanebank_FF.lib" }
report = "build/signoff/lanebank-power1100/report.json"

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
