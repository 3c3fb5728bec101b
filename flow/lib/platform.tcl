# ASAP7 PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# The outline grid is the least common multiple of the site (0.054), the M3/M4 tracks (0.036, 0.048) and the row
# height (0.270), so that every edge lands on a row, a site and a track at once.
set outline_grid 2.160

set vt_tags {LVT L SLVT SL RVT R}

proc cell_lef {vt} {
  global platform_dir vt_tags
  return $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

# Liberty by corner (SS, TT, FF) and threshold voltage
proc liberty_files {corner vt} {
  global platform_dir
  set dir $platform_dir/lib/NLDM
  set files {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  return $files
}

set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set port_driver BUFx4_ASAP7_75t_L
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Cells kept out of mapping and repair. The fractional drives crowd the pins, DFFHQx4 has no scan twin, the scan
# flops and clock gates enter only by the scan step and the RTL's wrappers, and latches serve nothing here.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Scan twins of the plain flip-flops
set scan_twin {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
