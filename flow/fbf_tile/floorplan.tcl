source flow/lib/openroad.tcl
source flow/lib/pins.tcl

load_stage scan SS

# OUTLINE
# The core is square and holds the scan netlist's area with room for the clock tree and repair growth at the target
# utilization. The die side is the outline grid's multiple nearest to that core plus its margins, so the routed
# utilization lands nearest the target. The margin outside the core keeps the rows clear of the pins.
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set scan_area [expr {$scan_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_side [expr {sqrt($scan_area * $growth_allowance / $target_utilization)}]
set die_side [expr {round(($core_side + 2 * $core_margin) / $outline_grid) * $outline_grid}]
set core_top [expr {$die_side - $core_margin}]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin $core_top $core_top] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# PINS
foreach group $pin_groups {
  place_pin_group {*}$group
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
# M1 and M2 rails follow the rows and rise to M5 straps, which are the tile's supply pins. The top lands its M6
# straps on them wherever they cross.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

save_stage floorplan

set handle [open $report_dir/floorplan.txt w]
puts $handle [format "scan_area_um2 %.1f" $scan_area]
puts $handle [format "die_side_um %.3f" $die_side]
puts $handle [format "core_side_um %.3f" [expr {$die_side - 2 * $core_margin}]]
puts $handle [format "start_utilization %.3f" [expr {$scan_area / pow($die_side - 2 * $core_margin, 2)}]]
close $handle
