set design_name fbf_top

# SYNTHESIS
set flatten 1
set abc_delay_ps 1000
set macro_names {fbf_tile}

# Tile views from the tile's own flow
set tile_views $::env(TILE_VIEWS)
set macro_lefs [list $tile_views/fbf_tile.lef]
set macro_liberty [dict create \
  SS $tile_views/fbf_tile_SS.lib \
  TT $tile_views/fbf_tile_TT.lib \
  FF $tile_views/fbf_tile_FF.lib]

# SCAN
# Each core chain enters through the four chains of its tile, which the RTL links in series, and continues through
# the top's own flip-flops to its scan output. The cfg_clk flip-flops form one chain of their own.
set scan_enable_port scan_en
set core_chain_starts {}
set core_chain_ends {}
for {set tile 0} {$tile < 16} {incr tile} {
  lappend core_chain_starts "g_tile\[$tile\].u_tile/scan_out\[3\]"
  lappend core_chain_ends "scan_out\[$tile\]"
}
set scan_domains [list \
  [list core_clk $core_chain_starts $core_chain_ends] \
  [list cfg_clk {scan_cfg_in} {scan_cfg_out}]]
set sync_first_stage {*.first_stage*}

# FLOORPLAN
# Tile origins stay on the 0.048 um grid of the M4 and M5 tracks, so the tile pins line up with the top's tracks.
# The ring is 15 um rounded up to that grid.
set tile_rows 4
set tile_columns 4
set tile_channel 12.0
set tile_ring 15.024
set tile_halo 1.08
set core_margin 1.08
set max_routing_layer M7
set max_supply_layer M9

# Pins by edge, each list in order of increasing coordinate. A range is a fraction of the edge, or a tile row's
# lower or upper edge. Each in_data bit enters opposite the tile row that it feeds.
set pin_layers {west M6 east M6 south M7}
set pin_groups {
  {west {row 0 low} {row 0 high} {in_data[0:127] in_data[512:639]}}
  {west {row 1 low} {row 1 high} {in_data[128:255] in_data[640:767]}}
  {west {row 1 high} {row 2 low} {in_valid in_sob in_eob in_channel[*]}}
  {west {row 2 low} {row 2 high} {in_data[256:383] in_data[768:895]}}
  {west {row 3 low} {row 3 high} {in_data[384:511] in_data[896:1023]}}
  {east 0.40 0.60 {out_valid out_data[*]}}
  {south 0.10 0.30 {cfg_clk cfg_rst_n ring_en ring_in ring_out scan_cfg_in scan_cfg_out}}
  {south 0.44 0.495 {core_rst_n scan_en}}
  {south 0.50 0.50 {core_clk}}
  {south 0.56 0.90 {scan_in[*] scan_out[*]}}
}

# Bump points for the IR-drop analysis of sign-off
set power_sources_file signoff/fbf_top.power.toml

# Tile inputs that a row shares, chained along the row by buffers fixed at the floorplan
set broadcast_pins {^(sample_valid|sample_sob|sample_eob|beam_shift\[\d+\])$}
set broadcast_buffer BUFx6f_ASAP7_75t_L

# PLACEMENT
set place_density 0.55

# Buffers that timing-driven placement and repair drop over a tile must reach the nearest channel, up to half a tile
# away.
set legalize_displacement {1000 200}
set max_fanout 24
set slvt_share_limit 0.35

# CLOCK TREE AND REPAIR
# The trunk and the flip-flop tree are routed on M5 to M7. Delay buffers on the segment chains and before the tile pin
# pairs set the top's flip-flops against the arrival at the tile flip-flops, in up to three rounds on placement
# estimates and one on global-route parasitics. A segment of fewer flip-flops than a tree's cluster joins a
# horizontal channel.
set clock_layers M5-M7
set trunk_buffer BUFx16f_ASAP7_75t_SL
set flop_chain_buffer BUFx10_ASAP7_75t_SL
set chain_spacing 90.0
set min_segment_sinks 16
set clock_balance_rounds 3

# The whole global route after a round reroutes the trees too: in run P8a h2w moved from +1.4 to +30.3 ps of the
# tile flip-flops with one delay buffer fewer, where about -17 ps was expected. A second round corrects the first.
set clock_route_rounds 2
set flop_tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set leaf_reach 40.0
set hold_margin 10

# ROUTING
# The exchange crosses the tiles on M6 and M7, the only layers over them, and overflowed there at the platform's 0.25.
# These layers carry no cell pins, so they keep no reserve.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.0 M7 0.0}

# Global route left 416 gcells of overflow (376 on M6) on the rebuilt top, on the tile edges beside the vertical
# channels of the middle tile rows. The nets there are the exchange's source-to-middle and middle-to-destination nets,
# whose repair buffers can stand only in the channels, so every such net comes down from M6 at the tile edge. Each
# further congestion pass takes most of a minute, and the detailed router cleared that residue.
set global_route_options {-congestion_iterations 20 -allow_congestion}

# The clock segments are balanced again on global-route parasitics. Repair does not follow there: with global-route
# parasitics every resizer move routes its nets again, which took minutes a move around the M6 residue above. Slew,
# capacitance and hold are repaired on the routed top instead.
set repair_after_global_route 0

# The routed ECO repairs slew, capacitance and hold on the parasitics extracted from the routed top in a session of its
# own. Extracting in the ECO's session left 2,343,379 routing violations after one pass of its first try.
set repair_after_route 1
set eco_reroute_all 1

# TIMING
set sdc_func constraints/fbf_top.func.sdc
set sdc_shift constraints/fbf_top.shift.sdc

# SECOND ROUTED ECO ROUND
# Port registers of core_clk within 38 ps of the clock's mean arrival at SS, 12 ps inside sign-off's 5% of the period,
# by slower leaf buffers; clock slew at their sinks at most 50 ps at SS, against 60 ps at TT. Slew is repaired with a
# 10% margin, since new buffers' wires are not in the extracted parasitics.
set port_spread_clock core_clk
set port_spread_goal 38.0
set port_spread_slew_goal 50.0
set port_spread_cells {
  BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_SL
  BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L
}
set eco2_slew_margin 10
set final_stage eco5

# THIRD ROUTED ECO ROUND
# The second round routed some changed nets again down the channels on M2 and M3 (run P9: a 100 um net from a BUFx3
# to an INVx2 reached 555 ps of slew, and one path into a tile missed setup by 324 ps at SS in sign-off), where its
# repairs had estimated them with the platform's mean wire. The third round estimates the wires of the nets it changes
# at M2's resistance and capacitance, the worst layer that they can take.
# Flat timing over both levels read hold at FF 2.7 ps short on paths into tile 9 (run P9) where sign-off, through the
# tile's Liberty view, read +5.0 ps: the view folds the tile's clock and data paths from its pins into its constraints
# without the sign-off's timing derate of 5%, which flat timing applies to them (about 155 ps of clock and 45 ps of
# hold buffers at FF, so about 10 ps). The third round repairs hold at the tiles' clock pins with that much more
# uncertainty than the constraints give (8 ps), only in its own session.
set eco3_tile_hold_extra 10.0
set eco3_hold_uncertainty 8.0
proc eco3_settings {summary} {
  global eco3_tile_hold_extra eco3_hold_uncertainty
  set_wire_rc -signal -layer M2
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fbf_tile"} continue
    set pin [sta::find_pin "[$inst getName]/core_clk"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco3: no core_clk pin on [$inst getName]"
    }
    lappend pins $pin
  }
  set_clock_uncertainty -hold [expr {$eco3_hold_uncertainty + $eco3_tile_hold_extra}] $pins
  puts $summary "eco3: signal wires estimated at M2; hold uncertainty [expr {$eco3_hold_uncertainty + $eco3_tile_hold_extra}] ps at [llength $pins] tile clock pins"
}

# FOURTH ROUTED ECO ROUND
# The third round's repair_design put one buffer halfway along nets of 170 um and more; 12 of the halves, 85 to
# 165 um down the vertical channels, reached 0.37 to 0.96 ns of slew at SS in sign-off (run P11). The fourth round
# splits each net that stays over the slew limit after its repair_design, with its driver more than 50 um from its
# loads, into segments of at most 40 um, a quarter of the slew of the 85 um halves if the wire's delay goes with its
# length squared.
set eco4_split_distance 50.0
set eco4_split_segment 40.0
set eco4_split_cell BUFx4f_ASAP7_75t_L
# The box guides of route_eco_guided.tcl reach this far beyond a net's pins: about five gcells, room for a jog round
# a full gcell but not for a detour
set eco_guide_margin_um 3.0
# route_eco_size.tcl gives a driver over the slew limit at least this many times its drive
set eco_size_factor 3

# FIFTH ROUTED ECO ROUND
# The fourth round routed again, beside its new buffers, a net that had met the slew limit: one pin of run P12 at
# 334 ps against 320 ps at SS in sign-off, an INVx1 driving 107 um on M6 to a tile pin. Its 22 buffers had moved 712
# nets on their neighbours. The fifth round gives each driver left over the limit a cell of three times its drive,
# which changes two nets and the cells beside one cell, where a split would add new long wires again.
set eco5_upsize_factor 3.0
# The same round moves the registers of core_clk whose arrival at SS lies below 415 ps to a later leaf net within
# 20 um. In P12's flat timing the latest tile flip-flop takes core_clk at 514.5 ps at SS, so 100 ps of skew reach
# down to 414.5 ps; the top's registers there (2 of 8,983, both on one net of the tree's second level) took it at
# 412.2 and 412.9 ps, and the next at 415.5 ps. The top's own timing reads the same arrivals as the flat timing
# (412.15 ps for u_exchange.destination[651]_reg in both). Hold at FF into that register was +45.3 ps on the
# fourth round's routes, and the nearest leaf net that comes later arrives about 27 ps later.
set eco5_clock_floor 415.0
set eco5_clock_distance 20.0

# PLANNED FLOW
# The whole planned flow (TOP_FLOW=1.1), or its routed ECO rounds, final stage and views after release 1.0's routes
# (TOP_ECO=plan, which the Makefile sets for those stages only)
if {([info exists ::env(TOP_FLOW)] && $::env(TOP_FLOW) eq "1.1") ||
    ([info exists ::env(TOP_ECO)] && $::env(TOP_ECO) eq "plan")} {
  source flow/fbf_top/plan.tcl
}
