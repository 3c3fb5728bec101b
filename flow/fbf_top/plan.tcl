# PLANNED TOP FLOW
# Settings of the flow of doc/plan.rst, read after the level's own (TOP_FLOW=1.1). Every figure here is derived in
# the plan or computed from the database or views that the stage reads.

# PLACEMENT
# Long nets: the rule of flow/lib/long_net_rule.tcl, written for this build before placement. repair_design holds
# every net to the rule's slew target, which leaves the margin that extraction took over the estimate on the
# exchange's long nets, and puts a repeater at least every rule distance.
proc repair_design_stage {} {
  set file $::env(OUT_DIR)/long_net_rule.txt
  set handle [open $file]
  set rule [read $handle]
  close $handle
  foreach key {distance_um slew_limit_ps slew_target_ps} {
    if {![dict exists $rule $key]} {
      error "$file: no $key"
    }
  }
  set margin [expr {round(100.0 * (1.0 - double([dict get $rule slew_target_ps]) / [dict get $rule slew_limit_ps]))}]
  puts "repair_design: slew margin $margin%, longest wire [dict get $rule distance_um] um"
  repair_design -slew_margin $margin -max_wire_length [dict get $rule distance_um]
}

# GLOBAL ROUTE
# The congested channels send nets of about 105 um, which the placement estimate put at 130 to 165 ps, round
# detours of twice their span on M2 and M3, where global-route parasitics read 400 to 530 ps (runs P16 to P17n). The
# router's resistance-aware mode left as many long nets below M6 as its default (3,608 and 3,573 of 7,311 with over a
# fifth of their wire there) and took 15 minutes against 6. So slew and capacitance are repaired on the global
# route's own parasitics, with a 20% margin for the coupling that extraction adds in the bundles (median 1.15 times
# the estimate's capacitance on the exchange's nets in P15), and the changed nets are routed again incrementally.
# The clock is not balanced on global-route parasitics, since detailed routing moves them.
set global_route_options {-congestion_iterations 20 -allow_congestion}

# A residue of overflow at the central channel crossing, after the first route's iterations, is left to the detailed
# router, which has the whole track supply of the gcells around it. The incremental route of the repair's buffers
# accepts it too.
set global_route_incremental_options {-allow_congestion}
set clock_route_rounds 0
set repair_after_global_route 1
set global_route_slew_margin 20
set global_route_repair_timing 0

# ROUTED ECO ROUNDS
# Two rounds at most, each on the extraction of the routes before it: the first centres the clock segments on the
# tile flip-flops and both repair slew, capacitance, hold and setup. With TOP_FIX=1 a third stage
# (route_eco_fix.tcl) marks the detoured nets, splits long nets that the rounds left over the slew limit and repairs,
# and the fourth (route_again_global.tcl, then route_eco2_route.tcl) routes every signal net but the clock's again.
# TOP_FIX=2 adds the fifth, a routed round by sizing on the fourth's extraction (route_eco_size.tcl).
set top_fix [expr {[info exists ::env(TOP_FIX)] ? $::env(TOP_FIX) : ""}]
set final_stage [dict get {{} eco2 1 eco4 2 eco5} $top_fix]
# Hold repair may add buffers up to this share of the instances. Centring moves the top's segments to the middle of
# the tile flip-flops, so paths from the tiles into the top's registers lose hold: on release 1.0's placement and
# routes with the changed ring, the first round found 1,079 endpoints below the margin at FF (worst -19.0 ps) and
# stopped at 2% (1,100 buffers) with the total still at -157.5 ps, where P18 had needed 634.
set eco_hold_buffer_percent 5
# The incremental route of a round's changed nets runs beside the overflow that the first global route left at the
# central crossing (261 units on release 1.0's placement with the changed ring), which those nets cannot remove. It
# accepts congestion after a few passes, as the incremental route after the global-route repair does, and leaves the
# residue to the detailed router, which cleared it on the same routes (0 violations).
set eco_route_incremental_options {-allow_congestion -congestion_iterations 5}

# A figure of the functional constraints, by the pattern of its line
proc sdc_figure {pattern} {
  global sdc_func
  set handle [open $sdc_func]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> figure]} {
    error "$sdc_func: no line matches $pattern"
  }
  return $figure
}

# The late derate of the constraints, which flat timing puts on the tiles' own clock trees
proc late_cell_derate {} {
  return [sdc_figure {^set_timing_derate -late ([\d.]+) -cell_delay$}]
}

# Flat timing puts the constraints' derates on the tiles' own clock and data paths, which the tile's Liberty model
# carries without them, so hold into a tile reads worse there. The rounds repair hold at the tiles' clock pins with
# the derates' spread over the tile's latest insertion at FF added to the constraints' hold uncertainty.
proc tile_hold_uncertainty {} {
  global tile_views
  set file $tile_views/fbf_tile_clock_insertion_FF.txt
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^core_clk FF \d+ registers [\d.]+ to ([\d.]+) ps$} $text -> late]} {
    error "$file: no core_clk insertion at FF"
  }
  set early [sdc_figure {^set_timing_derate -early ([\d.]+) -cell_delay$}]
  set uncertainty [sdc_figure {^set_clock_uncertainty -hold ([\d.]+) \[get_clocks core_clk\]$}]
  return [expr {$uncertainty + ([late_cell_derate] - $early) * $late}]
}

# Wire of the long signal nets by layer after global routing: each net whose pins span at least the given half
# perimeter, and the share of its global route below M6
proc report_long_net_layers {min_span_um file} {
  set block [ord::get_db_block]
  set layers [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
  set totals {}
  set low_nets 0
  set count 0
  set lines {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set box [$net getTermBBox]
    if {$box eq "NULL"} continue
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {$span < $min_span_um} continue
    set lengths [grt::route_layer_lengths $net]
    set low 0
    set high 0
    foreach name $layers length $lengths {
      if {![regexp {^M([2-7])$} $name -> level]} continue
      dict incr totals $name $length
      if {$level < 6} {
        incr low $length
      } else {
        incr high $length
      }
    }
    incr count
    if {$low + $high > 0 && $low > 0.2 * ($low + $high)} {
      incr low_nets
      lappend lines [format "  %-40s span %6.1f um, %5.1f%% below M6" [$net getName] $span \
        [expr {100.0 * $low / ($low + $high)}]]
    }
  }
  set handle [open $file w]
  puts $handle [format "%d signal nets with a pin span of %.0f um or more, %d with over 20%% of their wire below M6" \
    $count $min_span_um $low_nets]
  dict for {name length} $totals {
    puts $handle [format "  %s %.0f um" $name [ord::dbu_to_microns $length]]
  }
  puts $handle [join [lrange $lines 0 199] "\n"]
  close $handle
  return $low_nets
}
