include = ["signoff/jsa.limits.toml", "signoff/jsa.power.toml"]
design = "design.json"

# The mutants' equivalence proofs run on a 20 s CPU budget, and on the top every one was cut short
# before it printed a line (make signoff of 2b6340f). The same proof of the top against itself, the
# easiest case, took 1,046 s of CPU: 47 s to read, hash and build the miter, 78 s of latch
# correspondence, 517 s of register correspondence and 367 s for the last proof. Sixty times the
# budget covers that. Version 1.6d still ran every proof under the 20 s limit at this setting
# (runs/top-mutants-patience.rst).
patience = 60

[vars]
top_build = "build/jsa"                 # -D top_build=FOLDER signs off a layout built elsewhere

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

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

[[allow]]
what = "constant_output"
names = ["m_axis_tlast"]
reason = "every round sum is a packet of one beat, so tlast is 1 on every beat (interface, stream out)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the registers are 32-bit words at word addresses, so the byte selects are not decoded (interface, register map)"

# CROSSINGS
# The register crossing is a four-phase handshake on two levels, each through a two-stage
# synchroniser, with the held words sampled once the level has been seen (specification, clocks).
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_core.answer"]
reason = "request and answer levels of the register crossing, each into a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_word", "u_reg_port.request_data", "u_reg_port.request_write"]
to = ["u_reg_core.access_word", "u_reg_core.access_data", "u_reg_core.access_write"]
reason = "address, write data and direction are held in cfg_clk flops while the request level crosses, and the core takes them once it sees the level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.answer_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is held in clk flops while the answer level crosses, and the register port takes it once it sees the level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "each reset pin clears a reset synchroniser in its own domain and one in the other"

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
