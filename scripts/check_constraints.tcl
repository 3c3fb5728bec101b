source flow/lib/openroad.tcl

load_stage global SS
if {[catch {read_constraints $::env(SDC)} message]} {
  puts "CHECK FAIL constraints: $message"
  exit 1
}
puts "CHECK PASS constraints: every name in $::env(SDC) matches"
