# ============================================================================
# gsr_lane.func.sdc -- lane tile constraints in functional mode
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set period 1111.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold  10.0 [get_clocks clk]

# Clock network slew limit of the specification, at every corner
set_max_transition -clock_path 60.0 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift is off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test mode is off, resets come from their registers
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Electrical environment
# ----------------------------------------------------------------------------
# Timing views are written without the driving cell (SDC_NO_DRIVING_CELL),
# because the abstract would count it into every arc.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
# The tile keeps 30% of the period at every port, so the outside takes 70%,
# counted from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_delay [expr {round(0.70 * $period)}]

# Broadcast and reduction side (east edge)
set east_inputs [get_ports {cmd[*] cmd_index[*] cmd_group cmd_rec[*] dloss_we dloss_pixel[*] dloss_data[*]}]
set east_outputs [get_ports {sum_valid sum_data[*]}]

# Cache side (west edge)
set west_inputs [get_ports {cache_rdata[*]}]
set west_outputs [get_ports {pix_valid pix_data[*]}]

# Control and test (south edge); lane_row is tied at the top and simply
# gets the ordinary budget, so it needs no exception.
set south_inputs [get_ports {rst scan_en test_mode scan_in[*] lane_row[*]}]
set south_outputs [get_ports {scan_out[*]}]

set data_inputs [concat $east_inputs $west_inputs $south_inputs]
set data_outputs [concat $east_outputs $west_outputs $south_outputs]

set_input_delay {*}$outside -max $outside_delay $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $outside_delay $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
