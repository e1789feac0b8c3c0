# ============================================================================
# silene_gsr.toml -- sign-off configuration of the top level
# ============================================================================

include = "signoff/silene_gsr.limits.toml"
design  = "design.json"
patience = 4

[vars]
tile_views = "build/gsr_lane/views"

[files]
synth = "build/silene_gsr/1_synth.v"
def   = "build/silene_gsr/final.def"
gds   = "build/silene_gsr/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/silene_gsr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/silene_gsr.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "gsr_lane"
lef  = "$tile_views/gsr_lane.lef"
gds  = "build/gsr_lane/final.gds"
lib  = { slow = "$tile_views/gsr_lane_ss.lib", typical = "$tile_views/gsr_lane_tt.lib", fast = "$tile_views/gsr_lane_ff.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location"

# register port, cfg_clk to clk and back
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "cfg_rst_n"]
reason = "both resets are asynchronous pins, each synchronized in its own domain"
