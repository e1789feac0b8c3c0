# silene_gsr: top level with sixteen lane tiles and the group cache

kind = "block"
kit  = "asap7"

# ceiling: twice the planned 16,000 cells of the top's own logic
cells = 32000

[limits]
ir_drop_pct = 1.5          # the top's share of the 2% static drop

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0   # each SRAM read every cycle

[timing]
max_delay_ns = 1.111       # crossings and asynchronous inputs, one core period

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 10.0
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

# streams, against the abutting neighbor
[[timing.port]]
name      = ["s_gauss_*", "s_dloss_*", "m_color_*", "m_grad_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# register port
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan data in shift
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: one item per PIXELS cycles in a sustained pass
[[goal]]
figure = "item_cycles_per_pixel"
value  = "bench_item_cycles / bench_lane_pixels"
max    = 1.0

# outline fixed at RTL freeze: 685.368 x 476.280 um
[[goal]]
figure = "die_area_um2"
min    = 326426.0
max    = 326428.0
