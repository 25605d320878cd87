# Walk tile (hardened partition, sixteen copies in the top)
kind = "block"
kit = "asap7"
cells = 54000                  # twice the estimate of 27,000 cells per tile

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop per rail; the top has 2.0

[routing]
top_layer = "M5"               # tiles route on M1-M5
top_supply_layer = "M5"        # M6 and up belong to the top, which reaches the tile grid from above

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943              # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.0283]   # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.15]

# OUTLINE
# The tile's die at 58% utilization, about twice as tall as wide: 68.904 x 136.08 um (9,376.5 um2)
# at three lanes. The top's floorplan steps this outline sixteen times, so it may not grow.
[[goal]]
figure = "die_area_um2"
max = 9400
