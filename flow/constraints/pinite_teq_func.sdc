# Pinite-TEQ functional mode

# Core clock
create_clock -name clk_core -period 13.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Lane clocks
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 41.658 [get_ports lane${lane}_clk]
  set_clock_uncertainty -setup 1.25 [get_clocks lane${lane}_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks lane${lane}_clk]
}

# Register clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.60 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Hold the clock muxes on the functional clocks, so that each domain has its own clock only.
set_case_analysis 0 [get_ports test_mode]

# Hold scan enable low in sign-off. The flow leaves it free so that the shift paths get hold repair.
if {![info exists ::env(PINITE_FLOW)]} {
  set_case_analysis 0 [get_ports scan_en]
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

# Lane receivers
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports [list lane${lane}_valid lane${lane}_data[*] lane${lane}_marker]]
  set outside [at_mean_arrival lane${lane}_clk]
  set_input_delay {*}$outside -max 18.0 $lane_inputs
  set_input_delay {*}$outside -min 2.0 $lane_inputs
}

# Decoder links
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 6.0 [get_ports llr_*]
set_output_delay {*}$outside -min 0.0 [get_ports llr_*]
set_input_delay {*}$outside -max 6.7 [get_ports apr_*]
set_input_delay {*}$outside -min 0.0 [get_ports apr_*]

# Scan ports, idle in this mode
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 8.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 8.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# Lane crossings
foreach lane {0 1 2 3} {
  # Bound the Gray pointers and FIFO words from the lane to the core by one core period, so that a
  # pointer never arrives after the word that it qualifies. They are asynchronous, so hold is not timed.
  set_max_delay -ignore_clock_latency 13.333 -from [get_clocks lane${lane}_clk] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks clk_core]

  # Bound the read pointer and the core reset state into the lane domain by one core period. Hold is not timed.
  set_max_delay -ignore_clock_latency 13.333 -from [get_clocks clk_core] -to [get_clocks lane${lane}_clk]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks lane${lane}_clk]
}

# Register crossings
# Bound the request level and the held address and write data into the core by one core period.
# The handshake is asynchronous, so hold is not timed.
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks reg_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_core]

# Bound the acknowledge level and the held read data into the register domain by one core period. Hold is not timed.
set_max_delay -ignore_clock_latency 13.333 -from [get_clocks clk_core] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks reg_clk]

# Resets
set reset_ports [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n reg_rst_n}]

# Bound the asynchronous reset ports to their synchronizers by one core period. Their release is
# synchronized in every domain, so hold and removal from the port are not timed.
set_max_delay -ignore_clock_latency 13.333 -from $reset_ports
set_false_path -hold -from $reset_ports
