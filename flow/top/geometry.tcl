# GRID ARITHMETIC
# Lengths are compared in database units to keep rounding out of the grid tests.
proc um {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc on_grid {value grid} {
  return [expr {round($value * 1000) % round($grid * 1000) == 0}]
}

proc ceil_grid {value grid} {
  set steps [expr {int(ceil(round($value * 1000) / double(round($grid * 1000))))}]
  return [expr {$steps * round($grid * 1000) / 1000.0}]
}

proc floor_grid {value grid} {
  set steps [expr {int(floor(round($value * 1000) / double(round($grid * 1000))))}]
  return [expr {$steps * round($grid * 1000) / 1000.0}]
}

# PORT QUERIES
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# TRACKS
# Track coordinates across the layer's preferred direction, in database units.
proc layer_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no tracks on $layer_name"
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    return [lsort -integer -unique [$grid getGridX]]
  }
  return [lsort -integer -unique [$grid getGridY]]
}

# SUPPLY SHAPES
# Rectangles (dbu) of the supply nets on one routing layer that lie within
# a few microns of the die edge or the notch, vias counted on both their
# layers. Pins are kept off them.
proc supply_shapes {layer_name} {
  global supply_shapes_cache
  if {![info exists supply_shapes_cache]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set depth [um 3.0]
    set notch {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [list [$box xMin] [$box yMin]]
      }
    }
    array set supply_shapes_cache {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          set x0 [$wire xMin]
          set y0 [$wire yMin]
          set x1 [$wire xMax]
          set y1 [$wire yMax]
          set near [expr {$x0 < $depth || $y0 < $depth || $y1 > [$die yMax] - $depth}]
          if {[llength $notch]} {
            lassign $notch notch_x notch_y
            set near [expr {$near || ($x1 > $notch_x - $depth && $y1 > $notch_y - $depth)}]
          }
          if {!$near} {
            continue
          }
          if {[$wire isVia]} {
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
              set via [$wire getTechVia]
            }
            set layers [list [$via getBottomLayer] [$via getTopLayer]]
          } else {
            set layers [list [$wire getTechLayer]]
          }
          foreach layer $layers {
            lappend supply_shapes_cache([$layer getName]) [list $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
  if {[info exists supply_shapes_cache($layer_name)]} {
    return $supply_shapes_cache($layer_name)
  }
  return {}
}

# Whether a pin's box is centred on a track of its layer.
proc on_track {layer box} {
  global track_sets
  set name [$layer getName]
  if {![info exists track_sets($name)]} {
    foreach track [layer_tracks $name] {
      dict set track_sets($name) $track 1
    }
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set twice [expr {[$box xMin] + [$box xMax]}]
  } else {
    set twice [expr {[$box yMin] + [$box yMax]}]
  }
  return [expr {$twice % 2 == 0 && [dict exists $track_sets($name) [expr {$twice / 2}]]}]
}

proc track_pitch {layer_name} {
  set tracks [layer_tracks $layer_name]
  return [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

# EDGE PINS
# Places the ports in the order given along one edge between the coordinates
# from and to (um), on every k-th free track of each layer, with k the widest
# stride that still holds them all, and centred in the span. A track is free
# when it passes the grid's shapes on its layer near the edge at least one
# track pitch away, since a pin beside a strap or a via stack could only be
# left by a jog that breaks spacing. Edges south, north and
# west are the die's; notch_west and notch_south face into the notch, whose
# edge lies at the coordinate position (um).
proc place_edge_pins {names edge position from to layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_length 0.192
  set low [um $from]
  set high [um $to]
  set count [llength $names]

  set along [expr {$edge in {south north notch_south} ? "VERTICAL" : "HORIZONTAL"}]
  array set tracks {}
  foreach layer $layers {
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] ne $along} {
      error "$layer runs the wrong way for the $edge edge"
    }
    set pitch [track_pitch $layer]
    set blocked {}
    foreach shape [supply_shapes $layer] {
      lassign $shape x0 y0 x1 y1
      switch $edge {
        south       { set near [expr {$y0 < [um $position] + [um 2.0]}] }
        north       { set near [expr {$y1 > [um $position] - [um 2.0]}] }
        notch_south { set near [expr {$y1 > [um $position] - [um 2.0] && $y0 < [um $position]}] }
        west        { set near [expr {$x0 < [um $position] + [um 2.0]}] }
        notch_west  { set near [expr {$x1 > [um $position] - [um 2.0] && $x0 < [um $position]}] }
      }
      if {!$near} {
        continue
      }
      if {$along eq "VERTICAL"} {
        lappend blocked [list [expr {$x0 - $pitch}] [expr {$x1 + $pitch}]]
      } else {
        lappend blocked [list [expr {$y0 - $pitch}] [expr {$y1 + $pitch}]]
      }
    }
    set tracks($layer) {}
    foreach track [layer_tracks $layer] {
      if {$track < $low || $track > $high} {
        continue
      }
      set free 1
      foreach span $blocked {
        if {$track > [lindex $span 0] && $track < [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend tracks($layer) $track
      }
    }
  }

  set stride 1
  while 1 {
    set capacity 0
    foreach layer $layers {
      incr capacity [expr {([llength $tracks($layer)] + $stride) / ($stride + 1)}]
    }
    if {$capacity < $count} {
      break
    }
    incr stride
  }
  set slots {}
  foreach layer $layers {
    for {set i 0} {$i < [llength $tracks($layer)]} {incr i $stride} {
      lappend slots [list [lindex $tracks($layer) $i] $layer]
    }
  }
  set slots [lsort -integer -index 0 $slots]
  if {[llength $slots] < $count} {
    error "$count ports do not fit the $edge edge between $from and $to um on $layers"
  }
  set first [expr {([llength $slots] - $count) / 2}]

  set edge_dbu [um $position]
  foreach name $names slot [lrange $slots $first [expr {$first + $count - 1}]] {
    lassign $slot track layer
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set centre [expr {$track / double($dbu)}]
    set depth [expr {$pin_length / 2}]
    switch $edge {
      south       { set location [list $centre [expr {$position + $depth}]] }
      north       { set location [list $centre [expr {$position - $depth}]] }
      notch_south { set location [list $centre [expr {$position - $depth}]] }
      west        { set location [list [expr {$position + $depth}] $centre] }
      notch_west  { set location [list [expr {$position - $depth}] $centre] }
    }
    if {$along eq "VERTICAL"} {
      set size [list $width $pin_length]
    } else {
      set size [list $pin_length $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
  }
}

# CELL KINDS
proc port_load_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {return block}
  if {[regexp {^(BUF|HB|INV)} $name]} {return buffer}
  if {[regexp {^(DFF|SDF|DLL|ICG)} $name]} {return register}
  return logic
}

# INSERTED CELLS
# A name PREFIX_N for a new cell and its net that no instance has yet, so
# that a later stage can insert more of the same kind.
proc free_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_net_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}
