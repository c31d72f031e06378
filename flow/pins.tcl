# Signal pins stand on M4 along the spine-facing edge, each group spread
# evenly over its span in bit order. Steps are whole M4 pitches, and the die
# height is a multiple of 8.64 um, so mirrored copies keep the pins on the
# top's tracks.
set block [ord::get_db_block]
set layer [lindex $pin_layers 0]
set tech_layer [[ord::get_db_tech] findLayer $layer]
set tracks [[$block findTrackGrid $tech_layer] getGridY]
set track_offset [expr {[lindex $tracks 0] / 1000.0}]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 1000.0}]
set pin_width [expr {[$tech_layer getWidth] / 1000.0}]
set pin_length 0.24

set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}
set placed {}

proc track_y {y} {
  global track_pitch track_offset
  return [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
}

foreach {patterns low high} $pin_groups {
  set names {}
  foreach name $signals {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] == 0} {
    error "pins: group $patterns matches no port"
  }

  set bottom [expr {$low * $die_height}]
  set top [expr {$high * $die_height}]
  set count [llength $names]
  set step [expr {floor(($top - $bottom) / $count / $track_pitch) * $track_pitch}]
  if {$count > 1 && $step < 2 * $track_pitch} {
    error "pins: $count pins of $patterns do not fit between $bottom and $top um"
  }
  set y [expr {($bottom + $top - ($count - 1) * $step) / 2}]

  foreach name $names {
    if {$name in $placed} {
      error "pins: $name is in more than one group"
    }
    set x [expr {$die_width - $pin_length / 2}]
    place_pin -pin_name $name -layer $layer -location [list $x [track_y $y]] \
      -pin_size [list $pin_length $pin_width]
    lappend placed $name
    set y [expr {$y + $step}]
  }
}

foreach name $signals {
  if {$name ni $placed} {
    error "pins: $name is in no group"
  }
}
puts "pins: [llength $placed] pins placed on $layer"
