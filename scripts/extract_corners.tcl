# Parasitics of the final database for the project's own timing checks: the kit's OpenRCX rules
# with maximum RC for the slow corner and minimum RC for the fast corner, the pairing that sign-off
# and the hand-off views use. The flow's own 6_final.spef is extracted with the platform's
# rcx_patterns.rules, whose nets come out faster than with maximum RC.

proc fail {message} {
  puts "extract-corners: FAIL: $message"
  exit 1
}

foreach name {PDK_ROOT PINITE_ODB PINITE_CORNER PINITE_SPEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set rules [dict get {slow max fast min} $::env(PINITE_CORNER)]
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
if {![file readable $rules_file]} { fail "no extraction rules $rules_file" }
if {![file readable $::env(PINITE_ODB)]} { fail "no database $::env(PINITE_ODB)" }

read_db $::env(PINITE_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $::env(PINITE_SPEF_OUT)
if {![file exists $::env(PINITE_SPEF_OUT)] || [file size $::env(PINITE_SPEF_OUT)] == 0} {
  fail "no SPEF written to $::env(PINITE_SPEF_OUT)"
}
puts "extract-corners: $::env(PINITE_CORNER) corner, [file tail $rules_file], $::env(PINITE_SPEF_OUT)"
