# LAUNCH
# The timer takes arc conditions from the library that the design links to, so each library variant runs in a
# session of its own. tclsh starts this file again in sta once for each.
if {[info commands ::sta::worst_slack_cmd] eq ""} {
  set status 0
  foreach variant {platform ungated edited} {
    set ::env(ICG_VARIANT) $variant
    set failed [catch {exec sta -no_init -no_splash -exit [info script] 2>@1} output]
    puts $output
    if {!$failed && ![regexp -line "^ICG CASE PASS $variant\$" $output]} {
      puts "ICG CASE FAIL $variant: the session ended without a verdict"
      set failed 1
    }
    if {$failed} {
      set status 1
    }
  }
  puts "ICG CASE [expr {$status ? "FAIL" : "PASS"}]"
  exit $status
}

set variant $::env(ICG_VARIANT)
set failures 0
proc check {ok text} {
  global variant failures
  puts "ICG CASE [expr {$ok ? "PASS" : "FAIL"}] $variant: $text"
  if {!$ok} {
    incr failures
  }
}

# LIBRARIES
# platform: as installed. ungated: without the clock-gating attributes and the state table, GCLK as a plain CLK
# function, conditions kept. edited: only the condition ENA + !ENA*SE of the fall-only CLK to GCLK arc dropped.
set library_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set handle [open $library_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set text [read $handle]
close $handle
set gates [regexp -all {cell \(ICG} $text]
switch $variant {
  ungated {
    set attributes [regsub -all {\n\s*clock_gat(ing_integrated_cell|e_\w+_pin) : [^;]*;} $text {} text]
    set tables [regsub -all {\n\s*statetable \("CLK ENA SE", "IQ"\) \{[^\}]*\}} $text {} text]
    set functions [regsub -all {state_function : "CLK & IQ";} $text {function : "CLK";} text]
    check [expr {$gates > 0 && $attributes == 5 * $gates && $tables == $gates && $functions == $gates}] \
      "clock-gating description taken off $gates ICG cells"
  }
  edited {
    set arcs [regsub -all {(timing_type : combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    check [expr {$gates > 0 && $arcs == $gates}] "condition dropped from $arcs arcs of $gates ICG cells"
  }
}
set handle [file tempfile copy .lib]
puts -nonewline $handle $text
close $handle
sta::suppress_msg 1212
read_liberty $copy
file delete $copy
read_liberty $library_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz

# DESIGN
read_verilog [file dirname [info script]]/icg_shift.v
link_design icg_shift
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports d]

# Late rising clock arrival at a pin in ps, empty where no rising edge arrives
proc rise_arrival {pin} {
  sta::worst_slack_cmd max
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  expr {[string is double -strict $arrival] && abs($arrival) < 1e9 ? $arrival : ""}
}

proc setup_paths {pin} {
  sta::redirect_string_begin
  report_checks -path_delay max -to [get_pins $pin]
  regexp -all -line {^Startpoint: } [sta::redirect_string_end]
}

proc paths_text {count} {
  expr {$count == 1 ? "one setup path" : "$count setup paths"}
}

# GATE ENABLED BY SIGNALS
# With ENA and SE free, every arc of the gate is live. This arrival is the reference for an open gate.
set reference [rise_arrival u_flop_port/CLK]
check [expr {$reference ne "" && [setup_paths u_flop_port/D] == 1}] \
  "ENA and SE free: rising arrival [format %.2f $reference] ps at the gated flip-flop, setup path from u_launch"

# GATE HELD OPEN
# set_case_analysis on SE and on ENA, and a tie cell on SE. A gate held open must pass the clock as it does when
# free. With the installed library the timer passes only the falling edge.
set open_gate {}
set_case_analysis 1 [get_ports se]
dict set open_gate "SE at 1 by set_case_analysis" [list u_flop_port [rise_arrival u_flop_port/CLK] \
  [setup_paths u_flop_port/D]]
report_edges -from [get_pins u_gate_port/CLK] -to [get_pins u_gate_port/GCLK]
unset_case_analysis [get_ports se]
set_case_analysis 1 [get_ports ena]
dict set open_gate "ENA at 1 by set_case_analysis" [list u_flop_port [rise_arrival u_flop_port/CLK] \
  [setup_paths u_flop_port/D]]
unset_case_analysis [get_ports ena]
dict set open_gate "SE at 1 from TIEHIx1" [list u_flop_tie [rise_arrival u_flop_tie/CLK] [setup_paths u_flop_tie/D]]

dict for {held result} $open_gate {
  lassign $result flop arrival paths
  if {$variant eq "edited"} {
    check [expr {$arrival ne "" && abs($arrival - $reference) < 0.01 && $paths == 1}] \
      "$held: rising arrival [expr {$arrival eq "" ? "none" : [format "%.2f ps" $arrival]}] at $flop (free gate\
      [format %.2f $reference]), [paths_text $paths]"
  } else {
    check [expr {$arrival eq "" && $paths == 0}] \
      "$held: [expr {$arrival eq "" ? "no rising arrival" : [format "rising arrival %.2f ps" $arrival]}] at $flop,\
      [paths_text $paths]"
  }
}

# GATE HELD CLOSED
# With ENA and SE at 0 no rising edge may pass, edited library or not.
set_case_analysis 0 [get_ports ena]
set_case_analysis 0 [get_ports se]
set closed [rise_arrival u_flop_port/CLK]
check [expr {$closed eq ""}] \
  "ENA and SE at 0: [expr {$closed eq "" ? "no rising arrival" : [format "rising arrival %.2f ps" $closed]}] at\
  u_flop_port"

# VERDICT
if {$failures} {
  puts "ICG CASE FAIL $variant: $failures checks missed"
  exit 1
}
puts "ICG CASE PASS $variant"
