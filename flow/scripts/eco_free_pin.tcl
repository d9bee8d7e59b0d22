# Free a pin without access point

# Detailed routing on the ECO database can stop with DRT-1231 on a pin of an untouched net. The
# wires of every net on that cell and on the cells within 3 um of it are removed, and the pre-route
# database is written again for the next attempt.
read_db $::env(ECO_PREROUTE)
set block [ord::get_db_block]
set name $::env(ECO_PIN_INSTANCE)
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  set inst [$block findInst [string map {\\ {}} $name]]
}
if {$inst eq "NULL"} {
  puts "eco: FAIL: DRT-1231 names $name, which is not in the database"
  exit 1
}
set box [$inst getBBox]
set margin [$block micronsToDbu 3]
set x0 [expr {[$box xMin] - $margin}]
set y0 [expr {[$box yMin] - $margin}]
set x1 [expr {[$box xMax] + $margin}]
set y1 [expr {[$box yMax] + $margin}]
set nets [dict create]
foreach other [$block getInsts] {
  set b [$other getBBox]
  if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
set destroyed 0
dict for {net_name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: DRT-1231 at $name: wires of $destroyed of [dict size $nets] nets near it removed"
write_db $::env(ECO_PREROUTE)
