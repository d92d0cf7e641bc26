include = "signoff/lanebank.limits.toml"
design = "designs/lanebank.json"
patience = 3

# the kit update's layout; -D root=... times another one on the same rules
[vars]
root = "build/eco"

[files]
synth = "$root/lanebank/synth/netlist.v"
def = "$root/lanebank/final/final.def"
gds = "$root/lanebank/final/final.gds"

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
start = "build/lanebank/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update is an ECO on the signed-off partition, whose pins the top's layout and views are built on"

# changed cells against the base, the banned-cell swaps included, as a share
# of the synthesized cells; the ECO's own limit leaves the swaps out
[[goal]]
figure = "eco_changed_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100 / synth_cells"
max = 6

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
