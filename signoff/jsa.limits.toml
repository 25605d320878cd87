# Jagged sumcheck assist, top level: control top with sixteen walk tiles
kind = "block"
kit = "asap7"
cells = 34000                  # twice the estimate of 17,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each tile has 1.0

[routing]
top_layer = "M7"               # the top routes on M1-M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power.macro_mw]
fakeram_256x128 = 2.0          # per 256x128 SRAM, for IR analysis
fakeram7_256x32 = 0.7          # per 256x32 SRAM, for IR analysis

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943              # core clock, 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.0283]   # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0                # configuration clock, 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz on both clock ports
uncertainty_ns = [0.008, 0.15]

# PORT BUDGETS
# An interface's budget holds for its signals in both directions, counted from the mean clock arrival.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.425]        # stream in, on clk
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]        # stream out, on clk
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]          # register port, on cfg_clk
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"   # a neighbouring block's mid-size output buffer
load_ff = 10.0                 # a neighbouring block's input pin and about 50 um of wire

# THROUGHPUT
# The testbench's workload prints FIGURE round_cycles (sustained cycles per 256-column round)
# and FIGURE lanes (the lane count read from the ID register).
[[goal]]
figure = "round_cycles_times_lanes"
value = "bench_round_cycles * bench_lanes"
max = 60000                    # about 30,000 cycles per 256-column round at 2 lanes, scaling with the lane count

[[goal]]
figure = "bench_lanes"
min = 1
max = 3                        # the accepted lane counts

# OUTLINE
# Sixteen tile outlines in a 4 x 4 array with channels of at most 10 um, the west strip (SRAMs,
# control, stream in) and the east strip (stream out): 412.614 x 606.42 um (250,217 um2).
[[goal]]
figure = "die_area_um2"
max = 250500
