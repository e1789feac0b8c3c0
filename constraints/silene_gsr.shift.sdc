# ============================================================================
# silene_gsr.shift.sdc -- top level constraints in scan shift
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester runs both clocks at 10 ns while the chains shift.
set core_period  1111.0
set shift_period 10000.0

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 30.0 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  10.0 [get_clocks {clk cfg_clk}]

# Clock network slew limit of the specification, at every corner
set_max_transition -clock_path 60.0 [get_clocks {clk cfg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM model has one view for every corner, so its own delays carry a
# 10% derate each way instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: every scan flop takes its chain input, clock gates held open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode is on
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while the chains shift. The pins
# reach the registers only through the reset synchronizers and distribution
# registers, which are scan flops, so the chains set the reset state. Each
# tile's test-mode reset follows its rst pin, which a distribution register
# drives.
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

# ----------------------------------------------------------------------------
# Electrical environment
# ----------------------------------------------------------------------------
# Timing views are written without the driving cell (SDC_NO_DRIVING_CELL),
# because the abstract would count it into every arc.
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set cfg_side  [at_mean_arrival cfg_clk]

# ----------------------------------------------------------------------------
# Scan chains (west edge)
# ----------------------------------------------------------------------------
# Chains 0 to 7 shift on clk and chain 8 on cfg_clk, with 4.5 ns outside.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_side -max 4500.0 $core_scan_inputs
set_input_delay  {*}$core_side -min 0.0    $core_scan_inputs
set_output_delay {*}$core_side -max 4500.0 $core_scan_outputs
set_output_delay {*}$core_side -min 0.0    $core_scan_outputs

set_input_delay  {*}$cfg_side -max 4500.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$cfg_side -min 0.0    [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_side -max 4500.0 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_side -min 0.0    [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Streams on clk (south edge)
# ----------------------------------------------------------------------------
# The functional ports keep the delays of functional mode, so that none is
# left without one, but carry no data while the chains shift.
set stream_inputs [get_ports {
    s_gauss_tdata[*] s_gauss_tuser[*] s_gauss_tlast s_gauss_tvalid
    s_dloss_tdata[*] s_dloss_tlast s_dloss_tvalid
    m_color_tready m_grad_tready
}]
set stream_outputs [get_ports {
    s_gauss_tready s_dloss_tready
    m_color_tdata[*] m_color_tlast m_color_tvalid
    m_grad_tdata[*] m_grad_tlast m_grad_tvalid
}]

set_input_delay  {*}$core_side -max 450.0 $stream_inputs
set_input_delay  {*}$core_side -min 0.0   $stream_inputs
set_output_delay {*}$core_side -max 450.0 $stream_outputs
set_output_delay {*}$core_side -min 0.0   $stream_outputs

# ----------------------------------------------------------------------------
# Register port on cfg_clk (west edge)
# ----------------------------------------------------------------------------
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$cfg_side -max 4500.0 $register_inputs
set_input_delay  {*}$cfg_side -min 0.0    $register_inputs
set_output_delay {*}$cfg_side -max 4500.0 $register_outputs
set_output_delay {*}$cfg_side -min 0.0    $register_outputs

# With scan_en high every register takes its chain input, so nothing that
# enters or leaves by a functional port is captured while the chains shift.
# Functional mode times these paths.
set_false_path -from [concat $stream_inputs $register_inputs]
set_false_path -to [concat $stream_outputs $register_outputs]

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ----------------------------------------------------------------------------
# The register port hands its request and acknowledge through synchronizers,
# and its address, data and read data are held stable while they are sampled.
# Each crossing keeps the functional bound of one core period, with no hold
# check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
