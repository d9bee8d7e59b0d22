# Pinite-TEQ antenna repair after detailed routing

# Repair antennas and route again, up to five rounds. Each round reuses the pin access of the first
# route: the stock loop computed it again for every instance in each round, about 5.5 of its 9
# minutes at 8 threads, and the new diodes take the access patterns of the diode cell.
set round 0
while {[check_antennas] && $round < 5} {
  incr round
  if {![repair_antennas]} {
    puts "post_detail_route: round $round inserted no diode"
    break
  }
  detailed_route {*}$::all_args -no_pin_access
}
puts "post_detail_route: $round antenna rounds"
