include = ["signoff/deseg.limits.toml", "signoff/deseg.bumps.toml"]
design = "designs/deseg.json"
patience = 4

# axi_clk is divided by two from clk outside the block and arrives in phase
# with it, so paths between them are synchronous
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/deseg/synth/netlist.v"
def = "build/deseg/final/final.def"
gds = "build/deseg/final/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "lanebank"
lef = "build/lanebank/views/lanebank.lef"
gds = "build/lanebank/final/final.gds"
lib = { SS = "build/lanebank/views/lanebank_SS.lib", TT = "build/lanebank/views/lanebank_TT.lib", FF = "build/lanebank/views/lanebank_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/deseg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deseg.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after placement"
