# ============================================================================
# gsr_lane.shift.sdc -- lane tile constraints in scan shift
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set period 10000.0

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
# Shift mode: every scan flop takes its chain input, clock gates held open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode is on, registers reset from the rst pin
set_case_analysis 1 [get_ports test_mode]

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
# The tile keeps 30% of the period at every port, as in functional mode,
# counted from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_delay [expr {round(0.70 * $period)}]

# Scan chains (south edge)
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Functional ports, which the chains load and unload through the tile's
# port registers
set data_inputs [get_ports {rst lane_row[*] cmd[*] cmd_index[*] cmd_group cmd_rec[*] cache_rdata[*] dloss_we dloss_pixel[*] dloss_data[*]}]
set data_outputs [get_ports {pix_valid pix_data[*] sum_valid sum_data[*]}]

set_input_delay {*}$outside -max $outside_delay [concat $scan_inputs $data_inputs]
set_input_delay {*}$outside -min 0.0 [concat $scan_inputs $data_inputs]
set_output_delay {*}$outside -max $outside_delay [concat $scan_outputs $data_outputs]
set_output_delay {*}$outside -min 0.0 [concat $scan_outputs $data_outputs]
