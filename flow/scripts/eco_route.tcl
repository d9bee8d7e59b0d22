# Post-route ECO routing

set start [clock seconds]
proc progress {message} {
  puts [format "eco: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}
read_db $::env(ECO_PREROUTE)
set block [ord::get_db_block]
progress "read $::env(ECO_PREROUTE)"

# Route in detail
set route_args [list -output_drc $::env(ECO_REPORTS)/5_4_eco_drc.rpt -or_seed 1 -verbose 1]
detailed_route {*}$route_args
progress "routed in detail"

# Repair antennas while violations remain
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
  progress "antenna round $rounds routed"
}
check_antennas -report_file $::env(ECO_REPORTS)/5_4_eco_antennas.log

# Fill and connect supplies
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
progress "wrote $::env(ECO_OUT)"
