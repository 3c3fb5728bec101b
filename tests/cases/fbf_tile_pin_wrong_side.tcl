source flow/fbf_tile/setup.tcl

# drain_shift moved from the east edge to the north edge
set pin_groups [lmap group $pin_groups {
  lassign $group edge from to patterns
  if {$edge eq "east"} {
    set patterns [lsearch -all -inline -not -exact $patterns drain_shift]
  }
  if {$edge eq "north"} {
    set patterns [linsert $patterns 0 drain_shift]
  }
  list $edge $from $to $patterns
}]
