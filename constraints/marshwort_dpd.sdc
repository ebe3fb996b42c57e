# marshwort_dpd constraints for the modes func, shift and layout

# The mode comes from SIGNOFF_MODE as a Tcl or environment variable. The
# layout mode is func with scan_en left free, so that the layout flow buffers
# and repairs the scan enable tree and the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift layout}} {
  error "marshwort_dpd.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
  set core_period 50.0
  set obs_period 50.0
  set reg_period 50.0
} else {
  set core_period 13.333
  set obs_period 13.333
  set reg_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name obs_clk -period $obs_period [get_ports obs_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
if {$mode eq "shift"} {
  # Scan shift runs with test_mode high, which passes every reset straight from its port.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional use holds test_mode low, so the reset synchronizers drive the resets.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  # Functional use holds scan_en low, which selects the data input of every scan flop.
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Transition limit
# The SRAM view asks for 0.04 ns at its address and mask pins, which no cell
# can give across the macro. OpenSTA takes no limit on a pin, so the whole
# design is held to 0.75 ns and those pins are listed for sign-off against it.
set_max_transition 0.75 [current_design]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set obs_ref [at_mean_arrival obs_clk]
set reg_ref [at_mean_arrival reg_clk]

proc port_budget {reference direction ports budget} {
  set_${direction}_delay {*}$reference -max $budget $ports
  set_${direction}_delay {*}$reference -min 0.0 $ports
}

if {$mode eq "shift"} {
  set scan_share 0.4
  set tx_in [expr {$scan_share * $core_period}]
  set tx_out $tx_in
  set uplink $tx_in
  set obs_in [expr {$scan_share * $obs_period}]
  set reg_in [expr {$scan_share * $reg_period}]
  set reg_out $reg_in
} else {
  set tx_in 5.3
  set tx_out 6.0
  set uplink 7.3
  set obs_in 6.7
  set reg_in 14.0
  set reg_out 14.0
}

# Transmit streams and core reset
port_budget $core_ref input [get_ports {tx_in_valid tx_in_i[*] tx_in_q[*] tx_out_ready}] $tx_in
port_budget $core_ref output [get_ports {tx_out_valid tx_out_i[*] tx_out_q[*] tx_in_ready}] $tx_out

# Observation input
port_budget $obs_ref input [get_ports {obs_valid obs_i[*] obs_q[*]}] $obs_in

# Register port
port_budget $reg_ref input [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}] $reg_in
port_budget $reg_ref output [get_ports {reg_ack reg_rdata[*]}] $reg_out

# Uplink pass-through
port_budget $core_ref input [get_ports {ul_in_valid ul_in_frame ul_in_i0[*] ul_in_q0[*] ul_in_i1[*] ul_in_q1[*]}] $uplink
port_budget $core_ref output [get_ports {ul_out_valid ul_out_frame ul_out_i0[*] ul_out_q0[*] ul_out_i1[*] ul_out_q1[*]}] $uplink

# Resets
if {$mode ne "func"} {
  # In shift mode the raw resets reach every flop, so they are timed as inputs.
  # The layout mode sets the same budgets, but with test_mode at 0 it times
  # only the paths into the reset synchronizers and the observation reset
  # gate. The bypass paths are timed in the shift mode at sign-off alone.
  port_budget $core_ref input [get_ports core_rst_n] [expr {0.4 * $core_period}]
  port_budget $obs_ref input [get_ports obs_rst_n] [expr {0.4 * $obs_period}]
  port_budget $reg_ref input [get_ports reg_rst_n] [expr {0.4 * $reg_period}]
} else {
  # Each reset is asserted asynchronously and released through its own two-flop synchronizer, so only its wire is bounded
  set_max_delay 12.0 -ignore_clock_latency -from [get_ports {core_rst_n obs_rst_n reg_rst_n}]
  # Same resets: an asynchronous assertion has no hold relation to any clock
  set_false_path -hold -from [get_ports {core_rst_n obs_rst_n reg_rst_n}]
}

# Scan chains, 0 to 5 on core_clk, 6 on obs_clk and 7 on reg_clk
set core_scan [expr {0.4 * $core_period}]
set obs_scan [expr {0.4 * $obs_period}]
set reg_scan [expr {0.4 * $reg_period}]
port_budget $core_ref input [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}] $core_scan
port_budget $core_ref output [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}] $core_scan
port_budget $obs_ref input [get_ports {scan_in[6]}] $obs_scan
port_budget $obs_ref output [get_ports {scan_out[6]}] $obs_scan
port_budget $reg_ref input [get_ports {scan_in[7]}] $reg_scan
port_budget $reg_ref output [get_ports {scan_out[7]}] $reg_scan

# Test controls, timed on core_clk
port_budget $core_ref input [get_ports {test_mode scan_en}] $core_scan

if {$mode eq "layout"} {
  # Layout only. scan_en into the obs_clk and reg_clk flops is timed in the
  # shift mode, where all clocks share one period, because under functional
  # periods those clocks share no edge with core_clk.
  set_false_path -from [get_ports scan_en] -to [get_clocks {obs_clk reg_clk}]
}

# Crossings
# Every crossing is a synchronized level, a Gray pointer or data held stable by
# its handshake, so only its wire and logic delay is bounded, and never held.
# They start at the launching domain's registers, so port paths keep their budgets.
set core_registers [all_registers -clock core_clk]
set obs_registers [all_registers -clock obs_clk]
set reg_registers [all_registers -clock reg_clk]

# Observation FIFO write pointer and data into the core (Gray pointer, data read after its pointer)
set_max_delay 12.0 -ignore_clock_latency -from $obs_registers -to [get_clocks core_clk]
# Same crossing: hold is meaningless between asynchronous clocks
set_false_path -hold -from $obs_registers -to [get_clocks core_clk]

# FIFO read pointer and flush back into the observation side (Gray pointer and synchronized level)
set_max_delay 12.0 -ignore_clock_latency -from $core_registers -to [get_clocks obs_clk]
# Same crossing: hold is meaningless between asynchronous clocks
set_false_path -hold -from $core_registers -to [get_clocks obs_clk]

# Register request, address and write data into the core (level synchronized, the rest held by the handshake)
set_max_delay 12.0 -ignore_clock_latency -from $reg_registers -to [get_clocks core_clk]
# Same crossing: hold is meaningless between asynchronous clocks
set_false_path -hold -from $reg_registers -to [get_clocks core_clk]

# Acknowledge and read data back to the register front end (level synchronized, data held by the handshake)
set_max_delay 12.0 -ignore_clock_latency -from $core_registers -to [get_clocks reg_clk]
# Same crossing: hold is meaningless between asynchronous clocks
set_false_path -hold -from $core_registers -to [get_clocks reg_clk]
