# Rhodesite-VCE scan shift mode

# Clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name conv_clk -period 76.293 [get_ports conv_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 2.289 [get_clocks conv_clk]
set_clock_uncertainty -setup 0.600 [get_clocks host_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Select scan_clk at every clock mux and pass the raw reset pins around the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Shift through every scan flop and open every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Tester pins
# Every port is a tester pin in this mode, timed against scan_clk at its block pin.
set outside [list -clock scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
