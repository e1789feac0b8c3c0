# ============================================================================
# gsr_lane.toml -- sign-off configuration of the lane tile
# ============================================================================

include = "signoff/gsr_lane.limits.toml"
design  = "designs/gsr_lane.json"

[files]
synth = "build/gsr_lane/1_synth.v"
def   = "build/gsr_lane/final.def"
gds   = "build/gsr_lane/final.gds"

# the lane's bench is the top's, which holds the SRAMs
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc  = ["constraints/gsr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gsr_lane.shift.sdc"]

# port budgets: the tile keeps 30% of the period at each port
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location"

# ----------------------------------------------------------------------------
# Lockup latches of the scan chains
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the two chains are restitched in the order of the clock tree behind it, and a change of leaf whose clock skew at FF, with the derate on both unshared clock paths, exceeds 6 ps passes through a DLLx1 lockup latch clocked by the launching side and open while the clock is low; it lies on the scan path alone, which functional mode does not select"
