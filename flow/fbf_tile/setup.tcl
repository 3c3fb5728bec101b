set design_name fbf_tile

# SYNTHESIS
set flatten 1
set abc_delay_ps 1000
set macro_names {}
set macro_lefs {}
set macro_liberty {}

# SCAN
set scan_enable_port scan_en
set scan_domains {
  {core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}
}
set sync_first_stage {}

# FLOORPLAN
set target_utilization 0.58
# Growth from the scan netlist to the routed tile, measured on the routed tile of the first full pass: 4,342 um2 of
# cells and taps against 3,915.3 um2 after scan insertion.
set growth_allowance 1.11
set core_margin 1.08
set max_routing_layer M5
set max_supply_layer M5

# Pins by edge, each list in order of increasing coordinate (south to north, west to east). A range of the edge is
# given as fractions of its length. Stage 1 runs from the west samples to the north exchange outputs, stage 2 from the
# south exchange inputs to the east drain outputs, and the clock enters at the middle of the south edge.
set pin_layers {west M4 east M4 north M5 south M5}
set pin_groups {
  {west  0.04 0.30 {drain_in[*]}}
  {west  0.36 0.96 {sample_valid sample_sob sample_eob sample_data[*]}}
  {east  0.04 0.40 {drain_shift drain_out[*]}}
  {north 0.04 0.96 {xout_data[*]}}
  {south 0.04 0.42 {xin_data[0:79]}}
  {south 0.44 0.495 {core_rst_n beam_shift[*] tile_pos[*]}}
  {south 0.50 0.50 {core_clk}}
  {south 0.505 0.56 {scan_en scan_in[*] scan_out[*]}}
  {south 0.58 0.96 {xin_data[80:159]}}
}

# PLACEMENT
set place_density 0.62
set legalize_displacement {500 100}
set max_fanout 24
set slvt_share_limit 0.35

# CLOCK TREE AND REPAIR
# The clock is routed on M4 and M5, which its wire estimate assumes.
set clock_layers M4-M5
set hold_margin 10

# ROUTING
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
set global_route_options {}
set repair_after_global_route 1

# TIMING
set sdc_func constraints/fbf_tile.func.sdc
set sdc_shift constraints/fbf_tile.shift.sdc
