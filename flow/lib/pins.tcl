# Port names of a pin group in order: a plain name, bus[*] by rising bit, or bus[low:high]
proc expand_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } elseif {[regexp {^(\w+)\[\*\]$} $pattern -> bus]} {
      set bits {}
      foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^$bus\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
          lappend bits $bit
        }
      }
      if {![llength $bits]} {
        error "no port matches $pattern"
      }
      foreach bit [lsort -integer $bits] {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $pattern
    }
  }
  return $names
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

# Pins of a group are spread evenly over their range of the edge, each in the middle of its slot and on a track of
# the edge's layer. A range of zero length holds a single pin.
proc place_pin_group {side from to patterns} {
  global pin_layers
  set block [ord::get_db_block]
  set layer_name [dict get $pin_layers $side]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set names [expand_pins $patterns]
  set count [llength $names]

  if {$side in {north south}} {
    set tracks [$grid getGridX]
    set low [$die xMin]
    set length [$die dx]
  } else {
    set tracks [$grid getGridY]
    set low [$die yMin]
    set length [$die dy]
  }
  set width [ord::dbu_to_microns [$layer getWidth]]
  set depth [expr {4 * $width}]
  set size [expr {$side in {north south} ? [list $width $depth] : [list $depth $width]}]

  set used {}
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$low + $length * ($from + ($to - $from) * ($i + 0.5) / $count)}]
    set track [nearest $position $tracks]
    if {$track in $used} {
      error "pins of [lindex $patterns 0] do not fit between [expr {$from * 100}]% and [expr {$to * 100}]% of the $side edge"
    }
    lappend used $track
    set along [ord::dbu_to_microns $track]
    switch $side {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}
