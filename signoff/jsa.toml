include = ["signoff/jsa.limits.toml", "signoff/jsa.power.toml"]
design = "design.json"

[files]
synth = "build/jsa/synth.v"
def = "build/jsa/final.def"
gds = "build/jsa/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jsa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jsa.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "jsa_tile"
lef = "build/jsa_tile/views/jsa_tile.lef"
gds = "build/jsa_tile/final.gds"
lib = { slow = "build/jsa_tile/views/jsa_tile_SS.lib", typical = "build/jsa_tile/views/jsa_tile_TT.lib", fast = "build/jsa_tile/views/jsa_tile_FF.lib" }

# PORT BUDGETS
# Scan ports in both modes, and the functional ports in shift mode, which the limits leave open.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains 16 to 19 are stitched after the first placement"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "jsa_reg_core"
text = ["default: begin"]
reason = "state has seven named codes in three bits and is loaded only with named codes after its reset, so the eighth code never occurs"

[[coverage.exclude]]
module = "jsa_reg_port"
text = ["default: begin"]
reason = "state has three named codes in two bits and is loaded only with named codes after its reset, so the fourth code never occurs"

[[coverage.exclude]]
module = "jsa_weight_gen"
text = ["default: begin"]
reason = "state has three named codes in two bits and is loaded only with named codes after its reset, so the fourth code never occurs"
