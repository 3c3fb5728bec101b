source flow/lib/openroad.tcl
source flow/lib/scan_chains.tcl

load_stage floorplan SS
read_flow_constraints
set_platform_rc
source flow/$::env(LEVEL)/clock.tcl
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

# PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# Regions guide global placement only. Repair buffers join no group, and the legalizer keeps them out of every
# region, so the regions go before repair.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
set chains [stitch_scan_chains]
global_connect

# CHECKS
# The placed stage must be fully constrained, with every constraint matching, every macro legal and every supply pin
# on the grid. Any finding stops the flow here.
set findings {}

check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops \
  -generated_clocks > $report_dir/check_setup.txt
set handle [open $report_dir/check_setup.txt]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  lappend findings "check_setup:\n$text"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend findings "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend findings "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend findings "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend findings "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Cells are not on their rows yet, so the grid is checked by itself.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/power_grid_$net.txt} message]} {
    lappend findings "power grid $net: $message"
  }
}

set handle [open $report_dir/global.txt w]
report_cells $handle
puts $handle "scan_chains [join [lmap chain $chains {llength $chain}] { }]"
puts $handle [format "worst_slack_ps %.1f" [worst_slack_ps]]
puts $handle [format "total_negative_slack_ps %.1f" [total_negative_slack_ps]]
puts $handle "findings [llength $findings]"
close $handle

save_stage global

# The shift mode's constraints must match the same netlist.
if {[catch {read_constraints $sdc_shift} message]} {
  lappend findings $message
}

if {[llength $findings]} {
  error "global placement checks failed:\n[join $findings \n]"
}
