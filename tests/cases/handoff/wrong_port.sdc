# ============================================================================
# wrong_port.sdc -- input budget on a port that the tile lacks
# ============================================================================
set_input_delay 778.0 -clock [get_clocks {clk}] -max -add_delay [get_ports {cache_rdat[0]}]
