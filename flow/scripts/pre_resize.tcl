# Test-mode buffering

# Buffer test_mode and let repair build its tree. Case analysis holds the net constant, so
# buffer_ports and repair_design would otherwise leave one cell driving every clock mux and gate.
unset_case_analysis [get_ports test_mode]
insert_buffer -net test_mode -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name test_mode_input_buffer
