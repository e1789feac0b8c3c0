set "::so::activity(clk)" {1.8e+09 0.5}
set "::so::activity(gate.ENA)" {1e+06 0.25}
set "::so::activity(gate.GCLK)" {4.5e+08 0.125}
set "::so::activity(flop_3.CLK)" {4.5e+08 0.125}
set "::so::activity(flop_4.CLK)" {4.5e+08 0.125}
set "::so::activity(flop_5.CLK)" {4.5e+08 0.125}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
}
