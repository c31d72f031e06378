# OUTLINE
# Die, partition and notch as the floorplan left them.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set port_master [[ord::get_db] findMaster rx_port]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set pair_height [expr {2 * $port_height + $channel_height}]
set notch_x {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {[$box xMin] / double($dbu)}]
    set notch_y [expr {[$box yMin] / double($dbu)}]
  }
}
if {$notch_x eq ""} {
  error "no notch blockage at the north-east corner"
}

# PINS
# PHY lanes enter the south edge under the spine, with the clock and reset at
# its middle. The west ports fill the west half and the east ports mirror them,
# so each bus runs straight north to its station.
set centre [expr {$die_width / 2.0}]
set spine_west $port_width
set spine_east [expr {$port_width + $spine_width}]
set pin_gap 1.0

place_edge_pins {clk rst_n} south 0 [expr {$centre - 0.5}] [expr {$centre + 0.5}] {M7}
place_edge_pins [concat [port_bits phy0_*] [port_bits phy2_*]] south 0 \
  [expr {$spine_west + $pin_gap}] [expr {$centre - $pin_gap}] {M3 M5 M7}
place_edge_pins [lreverse [concat [port_bits phy1_*] [port_bits phy3_*]]] south 0 \
  [expr {$centre + $pin_gap}] [expr {$spine_east - $pin_gap}] {M3 M5 M7}

# Crossbar beats and credits leave the north edge, centred on the spine as far
# as the notch allows. The north ports take the outer places because their
# partitions meet the spine at its north end.
set north_span [expr {$notch_x - $centre - $pin_gap}]
place_edge_pins [concat [port_bits xbar2_*] [port_bits xbar0_*]] north $die_height \
  [expr {$centre - $north_span}] [expr {$centre - $pin_gap / 2}] {M3 M5 M7}
place_edge_pins [lreverse [concat [port_bits xbar3_*] [port_bits xbar1_*]]] north $die_height \
  [expr {$centre + $pin_gap / 2}] [expr {$notch_x - $pin_gap}] {M3 M5 M7}

# ACK, NAK and link credits go to the transmit cluster across the notch's west
# and south edges, packed towards the corner that faces the transmit station.
set notch_west_end [expr {($notch_y + $die_height) / 2.0}]
set notch_south_end [expr {($notch_x + $die_width) / 2.0}]
place_edge_pins [concat [port_bits tx0_*] [port_bits tx1_*]] notch_west $notch_x \
  [expr {$notch_y + $pin_gap}] $notch_west_end {M4 M6}
place_edge_pins [concat [port_bits tx2_*] [port_bits tx3_*]] notch_south $notch_y \
  [expr {$notch_x + $pin_gap}] $notch_south_end {M3 M5 M7}

# APB and scan enter the west edge within the north band, scan at its south
# end, nearest the partitions that its chains cross. At the north end, run
# 24's scan in and scan out took 556 and 571 ps of the top's share.
place_edge_pins [concat [port_bits scan_*] [port_bits apb_*]] west 0 \
  [expr {$pair_height + $pin_gap}] [expr {$die_height - $pin_gap}] {M4 M6}

set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}


# PIN CHECKS
# Every pin must sit on a track of its layer, on its edge, and at least the
# layer's spacing from the grid's shapes on its layer.
set report [open $reports_dir/pins_top.txt w]
set off_track 0
array set edge_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {![on_track $layer $box]} {
        puts $report "off track: [$bterm getName] on [$layer getName]"
        incr off_track
      }
      if {[$box yMin] == 0} {
        set edge south
      } elseif {[$box yMax] == [um $die_height]} {
        set edge north
      } elseif {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == [um $notch_x]} {
        set edge "notch west"
      } elseif {[$box yMax] == [um $notch_y]} {
        set edge "notch south"
      } else {
        set edge "off edge"
        incr off_track
      }
      lappend edge_pins($edge,[$layer getName]) [$bterm getName]
    }
  }
}

set on_grid_shapes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set space [[$box getTechLayer] getSpacing]
      foreach shape [supply_shapes $layer] {
        lassign $shape x0 y0 x1 y1
        if {[$box xMin] < $x1 + $space && [$box xMax] > $x0 - $space
            && [$box yMin] < $y1 + $space && [$box yMax] > $y0 - $space} {
          puts $report "on the grid: [$bterm getName] on $layer"
          incr on_grid_shapes
        }
      }
    }
  }
}
puts $report "ports by edge and layer"
foreach key [lsort [array names edge_pins]] {
  puts $report [format "  %-12s %-3s %5d" {*}[split $key ,] [llength $edge_pins($key)]]
}
puts $report "pins off track or off edge: $off_track"
puts $report "pins on a grid shape: $on_grid_shapes"
close $report
puts [read [open $reports_dir/pins_top.txt]]
if {$off_track || $on_grid_shapes} {
  error "[expr {$off_track + $on_grid_shapes}] misplaced pins, see $reports_dir/pins_top.txt"
}
