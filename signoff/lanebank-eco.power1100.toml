include = "signoff/lanebank.limits.toml"
name = "lanebank-eco-power1100"
design = "designs/lanebank.json"
patience = 3

# power of the kit-update ECO'd partition in the speed grade's mode, on the
# top bench's workload run at 909 ps; make signoff runs it with
# --only placement,power,goals
[files]
synth = "build/eco/lanebank/synth/netlist.v"
def = "build/eco/lanebank/final/final.def"
gds = "build/eco/lanebank/final/final.gds"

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

[[mode]]
name = "func1100"
sdc = ["constraints/lanebank.func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[timing.clock]]
name = "clk"
modes = ["func1100"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[power]
mode = "func1100"
workload = "test=workload,seed=2 +period_ns=0.909"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after placement"

# 12.0 mW of SRAM allowance and 1.1 times the 8.1 mW that moves with the clock
[[goal]]
figure = "power_mw"
max = 20.9
