# gsr_lane: one pixel lane tile, hardened once and placed sixteen times

kind = "block"
kit  = "asap7"

# ceiling: twice the planned 26,000 cells of one lane
cells = 52000

[limits]
ir_drop_pct = 0.5          # the tile's share of the 2% static drop

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# outline fixed at RTL freeze: 147.312 x 99.360 um
[[goal]]
figure = "die_area_um2"
min    = 14636.0
max    = 14638.0
