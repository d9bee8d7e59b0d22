# Pinite-TEQ scan shift mode

# Core clock, which clocks every flop in this mode
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.20 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Select clk_core in every clock mux, open every clock gate and bypass every reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

# Select the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Hold every reset port high, as the tester does during shift, so that no flop is cleared.
foreach port {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n reg_rst_n} {
  set_case_analysis 1 [get_ports $port]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further, whose Liberty view is typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Drive and load every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Limit the slew of every net to 1.0 ns. The SRAM address and mask pins are held to this limit as well,
# because their own 0.04 ns is only the last index of their tables, which are flat.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Scan chains
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Hold the functional inputs still, as the tester does during shift. In this mode they reach only the
# unselected inputs of scan flops, and the lane and register clock ports are not clocks here.
set functional_inputs [get_ports {lane*_clk lane*_valid lane*_data[*] lane*_marker apr_* reg_clk reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_case_analysis 0 $functional_inputs

# Bound the functional outputs by one functional core period from their register's clock pin. They
# follow the shifting flops and are not observed during shift, so they have no budget of their own in
# this mode, and the tree's latency is left out because no neighbour samples them.
set_max_delay -ignore_clock_latency 13.333 -to [get_ports {llr_* reg_ack reg_rdata[*]}]
