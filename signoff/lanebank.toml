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

[[mode]]
name = "func"
sdc = ["constraints/lanebank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lanebank.shift.sdc"]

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
