include = "signoff/jsa_tile.limits.toml"
design = "designs/jsa_tile.json"

# The mutants' equivalence proofs run on a 20 s CPU budget. The proof of mutant 20 finished in
# 19 s in the make signoff run of 2b6340f and was cut short in that of a7cfde8, so the tile read
# 28 and 27 of 30 with the same RTL and testbench. Three times the budget gives it room. Version
# 1.6d still ran every proof under the 20 s limit at this setting (runs/top-mutants-patience.rst).
patience = 3

[files]
synth = "build/jsa_tile/synth.v"
def = "build/jsa_tile/final.def"
gds = "build/jsa_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jsa_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jsa_tile.sdc"]

# PORT BUDGETS
# The operand bus comes from the retiming register in the channel beside the tile, and the results
# go to the east strip up to three tiles away. Both count from the mean clock arrival.
[[timing.port]]
name = ["op_*", "rst_n", "scan_in*"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["res_*", "scan_out*"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has the test port of every level but no logic of its own that test mode changes"
