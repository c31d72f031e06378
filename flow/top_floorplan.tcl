source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/settings.tcl

# READ
read_physical
read_verilog $build_dir/1_synth.v
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The die follows from the partition's abstract. Partition width and x origins
# must be multiples of 1.728 um and height and y origins multiples of 8.64 um
# (the common multiples of site, row and track pitches), so that the pins of
# every copy, mirrored or not, fall on the top's tracks.
set port_master [[ord::get_db] findMaster rx_port]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
if {![on_grid $port_width 1.728] || ![on_grid $port_height 8.64]} {
  error "rx_port is $port_width x $port_height um, off the 1.728 x 8.64 um grid"
}

set die_width [expr {2 * $port_width + $spine_width}]
set pair_height [expr {2 * $port_height + $channel_height}]

# The notch is a fifth of the die height, so the north band must hold it and
# its clearance: band >= (pair_height + band) / 5 + clearance.
set band_height [ceil_grid [expr {($pair_height + 5 * $notch_clearance) / 4.0}] 8.64]
set die_height [expr {$pair_height + $band_height}]

# Notch edges are rounded outward to whole sites and rows.
set notch_x [floor_grid [expr {$die_width * 3 / 4.0}] 0.054]
set notch_y [floor_grid [expr {$die_height * 4 / 5.0}] 0.27]

# Rows leave out the first and last row height of the die, where a rail on the
# die edge could not take its vias.
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.27 $die_width [expr {$die_height - 0.27}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl

# SCAN SWAP
source flow/scan_swap.tcl

# PARTITIONS
# The partitions are placed by odb because they reach past the core to the die
# edge. Port p sits in column p mod 2 (west, east) and row p / 2 (south, north).
# East copies are mirrored about the y axis so that every signal pin faces the
# spine.
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [insts_of_master rx_port]]
if {[llength $partitions] != 4} {
  error "[llength $partitions] instances of rx_port, expected 4"
}
foreach placed $partitions {
  set name [$placed getName]
  if {![regexp {^u_port([0-3])$} $name -> port]} {
    error "unexpected rx_port instance $name"
  }
  set column [expr {$port % 2}]
  set row [expr {$port / 2}]
  set x [expr {$column * ($port_width + $spine_width)}]
  set y [expr {$row * ($port_height + $channel_height)}]
  set orientation [expr {$column ? "MY" : "R0"}]
  $placed setOrient $orientation
  $placed setLocation [um $x] [um $y]
  set box [$placed getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    error "$name landed at [$box xMin] [$box yMin] dbu, expected $x $y um"
  }
  $placed setPlacementStatus FIRM
}

# NOTCH
# A hard blockage on every layer. It holds a corner of the transmit cluster.
set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]
  }
}

# ROWS
# Rows stop a halo short of every partition, and short of the notch, whose
# obstructions would otherwise cut the rail along its south edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] >= [um $notch_y] && [$box xMax] > [um $notch_x]} {
    if {[$box xMin] >= [um $notch_x]} {
      odb::dbRow_destroy $row
    } else {
      set sites [expr {([um $notch_x] - [$box xMin]) / [[$row getSite] getWidth]}]
      set origin [$row getOrigin]
      set row_name [$row getName]
      set row_site [$row getSite]
      set row_orient [$row getOrient]
      odb::dbRow_destroy $row
      odb::dbRow_create $block $row_name $row_site [lindex $origin 0] [lindex $origin 1] \
        $row_orient HORIZONTAL $sites [$row_site getWidth]
    }
  }
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# CHECKS
set report [open $reports_dir/floorplan_top.txt w]
puts $report [format "die %.3f x %.3f um, north band from %.3f um" $die_width $die_height $pair_height]
puts $report [format "notch %.3f %.3f to %.3f %.3f um" {*}$notch]
foreach placed $partitions {
  set box [$placed getBBox]
  puts $report [format "%s %s %.3f %.3f to %.3f %.3f um" [$placed getName] [$placed getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Every pin of each partition copy must sit on a track of its layer in the
# top's grid.
set off_track 0
set partition_pins 0
foreach placed $partitions {
  foreach iterm [$placed getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    }
    set box [$iterm getBBox]
    if {![on_track $layer $box]} {
      puts $report "off track: [$placed getName]/[$mterm getName] on [$layer getName]"
      incr off_track
    }
    incr partition_pins
  }
}
puts $report "partition signal pins checked against the top's tracks: $partition_pins"
puts $report "partition pins off track: $off_track"
close $report
puts [read [open $reports_dir/floorplan_top.txt]]
if {$off_track} {
  error "$off_track partition pins off the top's tracks, see $reports_dir/floorplan_top.txt"
}

write_db $build_dir/2_floorplan.odb
