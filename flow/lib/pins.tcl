# ==============================================================================
# pins.tcl
# Port sides from name patterns
# ==============================================================================

# sides: {edge patterns ...} with edge one of left, right, bottom, top.
# Every port must match exactly one side.
proc pin_sides {sides} {
  set block [ord::get_db_block]
  set side_of [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach {edge patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          if {[dict exists $side_of $name] && [dict get $side_of $name] ne $edge} {
            error "pins: $name matches both [dict get $side_of $name] and $edge"
          }
          dict set side_of $name $edge
        }
      }
    }
    if {![dict exists $side_of $name]} {
      error "pins: $name matches no side"
    }
  }

  foreach {edge patterns} $sides {
    set names {}
    dict for {name side} $side_of {
      if {$side eq $edge} {
        lappend names $name
      }
    }
    if {[llength $names] > 0} {
      set_io_pin_constraint -region $edge:* -pin_names $names
      puts "pins: [llength $names] on the $edge edge"
    }
  }
}

proc place_ports {} {
  pin_sides $::pin_sides
  place_pins -hor_layers $::pin_layer_h -ver_layers $::pin_layer_v \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}
