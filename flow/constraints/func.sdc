# Rhodesite-VCE functional mode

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
# Hold scan_mode low, so the clock muxes pass the functional clocks and the reset synchronizers act.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Converter interface
# Every budget counts from its clock at the block's clock pin, where the converter, the host and
# the tester launch and capture. Inputs whose minimum is below the tree's insertion delay get delay
# cells at the port.
set outside [list -clock conv_clk]
set adc [get_ports {adc_drdy adc_data0[*] adc_data1[*]}]
set dac [get_ports {dac_load dac_data0[*] dac_data1[*]}]
set_input_delay {*}$outside -max 35.0 $adc
set_input_delay {*}$outside -min 2.0 $adc
set_output_delay {*}$outside -max 38.0 $dac
set_output_delay {*}$outside -min -1.0 $dac

# Host streams
set outside [list -clock host_clk]
set host_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set host_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$outside -max 9.0 $host_in
set_input_delay {*}$outside -min 1.0 $host_in
set_output_delay {*}$outside -max 9.0 $host_out
set_output_delay {*}$outside -min -1.0 $host_out

# Status and abort
# abort_req is synchronized inside, and its budget still holds at the pin.
set outside [list -clock core_clk]
set status [get_ports {status_running status_drive_ready status_aborted status_fault}]
set_input_delay {*}$outside -max 4.0 [get_ports abort_req]
set_input_delay {*}$outside -min 0.0 [get_ports abort_req]
set_output_delay {*}$outside -max 4.0 $status
set_output_delay {*}$outside -min 0.0 $status

# Reset pins
set resets [get_ports {core_rst_n conv_rst_n host_rst_n}]
# Each reset asserts asynchronously and is released through a synchronizer in every domain that it
# reaches, so its paths are bounded by the shortest period.
set_max_delay 8.695 -ignore_clock_latency -from $resets
# Reset pins have no hold check, because no clock launches them.
set_false_path -hold -from $resets

# Scan paths
set scan_inputs [get_ports {scan_in[*]}]
# Scan data is ignored while scan_en is low, so the scan inputs are bounded by the scan period like
# asynchronous inputs.
set_max_delay 40.0 -ignore_clock_latency -from $scan_inputs
# Scan inputs have no hold check in functional mode, because no flop takes them.
set_false_path -hold -from $scan_inputs
set lockups [get_cells scan_lockup_*]
# Bound the scan hop through each lockup latch, the only scan path between clock trees, by the
# scan period.
set_max_delay 40.0 -ignore_clock_latency -from $lockups
# Lockup latches have no hold check in functional mode, because no flop takes their data.
set_false_path -hold -from $lockups

# Find cells by name, and stop on a name that matches nothing
proc cells_matching {pattern} {
  set cells [get_cells -hierarchical $pattern]
  if {[llength $cells] == 0} {
    error "no cell matches $pattern"
  }
  return $cells
}

# Synchronizer first stages
# Every bit_sync and bus_sync instance is named *_sync, and its first stage is stage[0] or stage1.
# A clock with no synchronizer is a fault.
proc first_stages {clock} {
  set clocked [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  set stages [list]
  foreach cell [get_cells -hierarchical {*_sync.stage?0?$* *_sync.stage1?*}] {
    if {[dict exists $clocked [get_full_name $cell]]} {
      lappend stages $cell
    }
  }
  if {[llength $stages] == 0} {
    error "no synchronizer stage is clocked by $clock"
  }
  return $stages
}

# Crossings into core_clk
set stages [first_stages core_clk]
# Bound the sample pointer, the FIFO pointers and the far reset pins into their synchronizers by
# the core period, the shorter of the two clocks, so the bits of a Gray pointer stay within one edge.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks {conv_clk host_clk}] -to $stages
# Synchronizer inputs have no hold check, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks {conv_clk host_clk}] -to $stages

# Crossings into conv_clk
set stages [first_stages conv_clk]
# Bound the mute and offset toggle bits by the core period, the shorter of the two clocks.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks {core_clk host_clk}] -to $stages
# Synchronizer inputs have no hold check, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks {core_clk host_clk}] -to $stages

# Crossings into host_clk
set stages [first_stages host_clk]
# Bound the core-side FIFO pointers by the core period, the shorter of the two clocks.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks {core_clk conv_clk}] -to $stages
# Synchronizer inputs have no hold check, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks {core_clk conv_clk}] -to $stages

# FIFO words
# A word is written in one clock and read in the other only once the synchronized write pointer
# shows it, at least two reader cycles later.
set words [cells_matching u_host_if.u_input_fifo.memory*]
# Bound the host-to-core words by the core period.
set_max_delay 8.695 -ignore_clock_latency -from $words -to [get_clocks core_clk]
# FIFO words have no hold check, because the two clocks have no fixed phase.
set_false_path -hold -from $words -to [get_clocks core_clk]
set words [cells_matching u_host_if.u_output_fifo.memory*]
# Bound the core-to-host words by the host period.
set_max_delay 20.0 -ignore_clock_latency -from $words -to [get_clocks host_clk]
# FIFO words have no hold check, because the two clocks have no fixed phase.
set_false_path -hold -from $words -to [get_clocks host_clk]

# Drive offset
# The converter side loads the offset on a synchronized toggle, or at every edge while muted, and the
# engine changes it only while stopped, so a value caught mid-change is replaced before the DAC plays.
set offset [cells_matching u_conv_if.offset*]
# Bound the held offset by the converter period.
set_max_delay 76.293 -ignore_clock_latency -from [get_clocks core_clk] -to $offset
# The held offset has no hold check, because the two clocks have no fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to $offset

# Ring macros
# Each ring macro takes conv_clk on port A and a core clock on port B. Its Liberty has no arc between
# the two ports, so no path crosses there and no exception is needed. The sample pointer orders the
# accesses to one slot.
