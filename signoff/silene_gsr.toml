# ============================================================================
# silene_gsr.toml -- sign-off configuration of the top level
# ============================================================================

include = ["signoff/silene_gsr.limits.toml", "signoff/silene_gsr.bumps.toml"]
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
reason = "scan flops are swapped in after the floorplan, and the top's share of each chain is stitched by location between its last tile and scan_out"

# ----------------------------------------------------------------------------
# Inputs that the specification ignores
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "s_dloss_tdata[48]", "s_dloss_tdata[49]", "s_dloss_tdata[50]", "s_dloss_tdata[51]", "s_dloss_tdata[52]", "s_dloss_tdata[53]", "s_dloss_tdata[54]", "s_dloss_tdata[55]", "s_dloss_tdata[56]", "s_dloss_tdata[57]", "s_dloss_tdata[58]", "s_dloss_tdata[59]", "s_dloss_tdata[60]", "s_dloss_tdata[61]", "s_dloss_tdata[62]", "s_dloss_tdata[63]"]
reason = "reg_addr is a byte address whose two low bits are ignored, and bits 63:48 of a loss beat are unused"

# ----------------------------------------------------------------------------
# Lockup latches of the scan chains
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the chains are restitched behind the clock tree, leaf by leaf in the order of the tree, and a DLLx1 lockup latch clocked by the launching side and open while the clock is low stands where a chain leaves a tile and on each hop whose clock skew at FF, with the 5% derate on both unshared clock paths, exceeds 6 ps; it lies on the scan path alone, which functional mode does not select"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset pin is synchronized by two registers in its own domain before it is distributed"

# ----------------------------------------------------------------------------
# Scan inputs in functional mode
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["g_lane[*].u_lane.scan_in"]
modes  = ["func"]
reason = "scan_en is 0 in functional mode, so a tile's scan_in pin reaches only the scan input of its first chain register, which that register does not select; the pins are timed against the shift clocks in shift mode"

# ----------------------------------------------------------------------------
# Register port, cfg_clk to clk and back
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.host_req", "u_regport.core_ack"]
reason = "the four-phase request and acknowledge, each through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.host_word", "u_regport.host_we", "u_regport.host_wdata"]
to     = ["u_regport.core_word", "u_regport.core_we", "u_regport.core_wdata"]
reason = "the host holds address, direction and data while the request is high, and the core loads them once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.core_rdata"]
to     = ["u_regport.host_rdata"]
reason = "the core holds the read data while its acknowledge is high, and the host side loads it once the synchronized acknowledge is seen"
