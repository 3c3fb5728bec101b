# Every M2 rail segment of the grid must reach M5 by a via stack at least every max_gap um, counted from its ends too.
# A rail that the grid leaves without vias feeds its row along the thin rail alone, which sign-off sees as IR drop.
proc check_rail_vias {max_gap} {
  set block [ord::get_db_block]
  set failures 0
  set rails 0
  foreach net_name {VDD VSS} {
    set rails_by_y [dict create]
    set vias_by_y [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
          dict lappend vias_by_y $y [expr {([$wire xMin] + [$wire xMax]) / 2}]
        } elseif {[[$wire getTechLayer] getName] eq "M2" && [$wire getDX] > [$wire getDY]} {
          dict lappend rails_by_y $y [list [$wire xMin] [$wire xMax]]
        }
      }
    }
    dict for {y spans} $rails_by_y {
      set xs [expr {[dict exists $vias_by_y $y] ? [lsort -integer [dict get $vias_by_y $y]] : {}}]
      foreach span $spans {
        lassign $span low high
        incr rails
        set last $low
        set worst 0
        foreach x $xs {
          if {$x < $low || $x > $high} continue
          set worst [expr {max($worst, $x - $last)}]
          set last $x
        }
        set worst [expr {max($worst, $high - $last)}]
        if {[ord::dbu_to_microns $worst] > $max_gap} {
          incr failures
          if {$failures <= 20} {
            puts [format "rail vias: %s rail at y %.3f from x %.3f to %.3f has a run of %.3f um without a via" \
              $net_name [ord::dbu_to_microns $y] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] \
              [ord::dbu_to_microns $worst]]
          }
        }
      }
    }
  }
  puts "rail vias: $rails rail segments, $failures with a run over $max_gap um"
  if {$rails == 0} {
    error "rail vias: no M2 rail found"
  }
  if {$failures} {
    error "rail vias: $failures rail segments without a via stack every $max_gap um"
  }
}
