# Scan hop, shift mode

# Clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]
set_propagated_clock [all_clocks]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Select scan_clk at both muxes, and shift through every scan flop and clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# Load the gated branch like a wide tree, so that the host tree lags the core tree by more at the
# slow corner than at the fast one.
set_load 0.250 [get_nets host_gated]
set_load 0.150 [get_nets host_leaf]
set_load 0.030 [get_nets core_leaf]

# Tester pins
set_input_delay -clock scan_clk 0.0 [get_ports {d scan_in host_en rst_n}]
set_output_delay -clock scan_clk 0.0 [all_outputs]
