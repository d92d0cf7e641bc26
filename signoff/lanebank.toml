include = "signoff/lanebank.limits.toml"
design = "designs/lanebank.json"
patience = 3

[files]
synth = "build/lanebank/synth/netlist.v"
def = "build/lanebank/final/final.def"
gds = "build/lanebank/final/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The functional constraints take the clock period from CLK_PERIOD_PS:
# func at the requirements' 1.0 GHz, func1100 the 1.1 GHz speed grade
# (the plan, section Release 1.3), with each budget scaled as they say.
[[mode]]
name = "func"
sdc = ["constraints/lanebank.func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "func1100"
sdc = ["constraints/lanebank.func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/lanebank.shift.sdc"]

# the speed grade's clock, a project setting beside the specification's
# limits: uncertainty as in func
[[timing.clock]]
name = "clk"
modes = ["func1100"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# The speed grade's budgets at the partition's pins are the top's at 909 ps
# plus the top's wire and clock offsets in ps, which do not scale with the
# clock (the plan, section Release 1.3): 591 + 160 ps on the decoder
# inputs, 591 + 195 ps on dec_ready, as in func; every other port half the
# period.
[[timing.port]]
name = "dec_ready"
modes = ["func1100"]
input_ns = [0.0, 0.786]
output_ns = [0.0, 0.786]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dec_*"
modes = ["func1100"]
input_ns = [0.05, 0.751]
output_ns = [0.0, 0.751]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func1100"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# port budgets of the partition, as its constraints for each mode set them
[[timing.port]]
name = "dec_ready"
modes = ["func"]
input_ns = [0.0, 0.845]
output_ns = [0.0, 0.845]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.05, 0.81]
output_ns = [0.0, 0.81]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.05, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# activity of the top bench's sustained workload, taken at u_lanebank0
[power]
workload = "test=workload,seed=2"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after placement"

# power on the workload at TT: the top's 173.3 mW, less its own cells'
# 12.46 mW, shared by the eight partitions
[[goal]]
figure = "power_mw"
max = 20.1
