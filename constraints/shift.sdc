# Autoharp-SBC scan shift mode

# Clocks
create_clock -name clk_bus -period 40.0 [get_ports clk_bus]
create_clock -name clk_mem -period 40.0 [get_ports clk_mem]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift the chains with test mode on
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_bus clk_mem}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports -filter "direction == input && name !~ clk_*"]
set_load 0.010 [get_ports -filter "direction == output && name !~ mem_*"]
set_load 0.020 [get_ports -filter "direction == output && name =~ mem_*"]
set_max_transition 0.75 [current_design]

# On-chip variation, wider on the SRAMs, whose only view is typical
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set bus_arrival [at_mean_arrival clk_bus]
set mem_arrival [at_mean_arrival clk_mem]

# Scan chains on clk_mem take the highest scan_in and scan_out bits
if {[info exists ::env(SCAN_MEM_CHAINS)]} {
  set mem_chains $::env(SCAN_MEM_CHAINS)
} else {
  set mem_chains 1
}
set bus_scan_in {}
set bus_scan_out {}
set mem_scan_in {}
set mem_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 16 - $mem_chains} {
    lappend bus_scan_in scan_in[$chain]
    lappend bus_scan_out scan_out[$chain]
  } else {
    lappend mem_scan_in scan_in[$chain]
    lappend mem_scan_out scan_out[$chain]
  }
}

# Core ports, abutting the cores
set core_inputs [get_ports -filter "direction == input" {core0_* core1_* core2_* core3_*}]
set core_outputs [get_ports -filter "direction == output" {core0_* core1_* core2_* core3_*}]
set_input_delay {*}$bus_arrival -max 4.0 $core_inputs
set_input_delay {*}$bus_arrival -min 0.0 $core_inputs
set_output_delay {*}$bus_arrival -max 4.0 $core_outputs
set_output_delay {*}$bus_arrival -min 0.0 $core_outputs

# North edge: status flags and scan ports
set north_bus_inputs [get_ports $bus_scan_in]
set north_bus_outputs [get_ports [concat status_* $bus_scan_out]]
set_input_delay {*}$bus_arrival -max 4.0 $north_bus_inputs
set_input_delay {*}$bus_arrival -min 0.0 $north_bus_inputs
set_output_delay {*}$bus_arrival -max 4.0 $north_bus_outputs
set_output_delay {*}$bus_arrival -min 0.0 $north_bus_outputs
set north_mem_inputs [get_ports $mem_scan_in]
set north_mem_outputs [get_ports $mem_scan_out]
set_input_delay {*}$mem_arrival -max 4.0 $north_mem_inputs
set_input_delay {*}$mem_arrival -min 0.0 $north_mem_inputs
set_output_delay {*}$mem_arrival -max 4.0 $north_mem_outputs
set_output_delay {*}$mem_arrival -min 0.0 $north_mem_outputs

# Memory port, across the die
set mem_inputs [get_ports -filter "direction == input" mem_*]
set mem_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$mem_arrival -max 5.0 $mem_inputs
set_input_delay {*}$mem_arrival -min 0.0 $mem_inputs
set_output_delay {*}$mem_arrival -max 5.0 $mem_outputs
set_output_delay {*}$mem_arrival -min 0.0 $mem_outputs

# Resets
# Both resets are held inactive while the chains shift: test_mode bypasses the synchronizers, so a
# reset pin would otherwise reach every flop's reset through the bypass in this mode
set_case_analysis 1 [get_ports {rst_bus_n rst_mem_n}]

# Crossings between clk_bus and clk_mem
# The clocks are asynchronous, and every path between them ends on a sync_cell or on a FIFO word that a synchronized pointer qualifies, so keep the functional bound of 10 ns
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_bus] -to [get_clocks clk_mem]
# The same bound for the memory side's responses and pointers into the bus side
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_bus]
# No hold relation exists between asynchronous clocks; the synchronizers resolve any overlap
set_false_path -hold -from [get_clocks clk_bus] -to [get_clocks clk_mem]
# The same for the crossings back into the bus side
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_bus]
