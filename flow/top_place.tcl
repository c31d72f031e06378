source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/settings.tcl
# Placement buffers the ports that meet a logic gate. Inputs that meet a
# register get their hold cells from the repair, and the ECO buffers any
# port still bare (flow/top/settings.tcl, PORT BUFFERS).
set port_buffer_kinds {logic}
source flow/top/port_buffers.tcl

read_libraries budget
read_db $build_dir/3_pdn.odb
read_constraints
set_parasitics_model

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK PORTS
# The clock ports are marked as clocks, so that the port buffers pass them
# by. Once ports that meet a register got buffers too, clk got one at
# placement, and the H-tree found no partition clock pin on the port's net
# (run 26, first try).
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      error "placement: the clock [get_name $clock] has no port"
    }
    $bterm setSigType CLOCK
  }
}

# OUTLINE
# Partition size and die as the floorplan made them.
set port_master [[ord::get_db] findMaster rx_port]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# SOUTH STATION
# Left to the placer, the capture flops of the north pair went next to their
# partition, 220 um from the PHY pins, since both sides of a flop have slack.
# Each capture flop of the north pair is therefore placed by script in a band
# at the south end of the spine, sorted by the position of the pin that feeds
# it, and held there through global placement. The south pair's capture flops
# are left to the placer: with all 1,040 in the band, global routing
# overflowed at the band's ends beside the spine edges (3,322 gcell edges,
# all below 16 um), where the south partitions' 520 PHY wires climb to their
# pins at 4 to 66 um.
proc feeding_port {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    return [lindex $bterms 0]
  }
  if {$depth == 0} {
    return ""
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          set port [feeding_port $input [expr {$depth - 1}]]
          if {$port ne ""} {
            return $port
          }
        }
      }
    }
  }
  return ""
}

set capture {}
foreach inst [$block getInsts] {
  if {[string match {g_station*u_south*} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    set port [feeding_port [$inst findITerm D] 2]
    if {$port eq "" || ![regexp {^phy(\d+)_} [$port getName] -> lane_port] || $lane_port / 2 != 1} {
      continue
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    lappend capture [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $inst]
  }
}
set capture [lsort -integer -index 0 $capture]
set north_pins [concat [port_bits phy2_*] [port_bits phy3_*]]
if {[llength $capture] != [llength $north_pins]} {
  error "[llength $capture] capture flops found for [llength $north_pins] PHY pins of the north pair"
}

set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [um $port_width] && [$box xMax] <= [um [expr {$port_width + $spine_width}]]
      && [$box yMax] <= [um $port_height]} {
    lappend band_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
}
set band_rows [lsort -integer -index 0 $band_rows]

set flop_width [[[lindex $capture 0 1] getMaster] getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [lrange [lindex $band_rows 0] 1 2] row_west row_east
# Columns stand three flop widths apart, which leaves two thirds of the band
# for the hold buffers that each PHY input needs beside its flop; at two
# widths the band's rows were 87 to 96% full after the clock tree. The band
# spans the north pair's PHY pins and a column on either side, not the
# whole spine. Across the whole spine, the flops of port 2's first pins
# stood 12 um west of them, over port 0's pins, and global routing
# overflowed where those wires crossed port 0's climb to its partition (211
# at x 100 to 106 um and y 0 to 10 um, run 20's first route); centred, it
# finished after two extra passes.
set column_pitch [expr {3 * $flop_width}]
set pin_west [lindex $capture 0 0]
set pin_east [lindex $capture end 0]
set band_west [expr {max($row_west, $pin_west - $column_pitch)}]
set band_west [expr {$band_west - ($band_west - $row_west) % $site_width}]
set band_east [expr {min($row_east, $pin_east + $column_pitch)}]
set columns [expr {($band_east - $band_west - $flop_width) / $column_pitch + 1}]
set rows_used [expr {([llength $capture] + $columns - 1) / $columns}]
if {$rows_used > [llength $band_rows]} {
  error "the south station needs $rows_used rows in the spine"
}
set index 0
foreach item $capture {
  set inst [lindex $item 1]
  lassign [lindex $band_rows [expr {$index % $rows_used}]] y west east orientation
  set x [expr {$band_west + ($index / $rows_used) * $column_pitch}]
  set x [expr {$x - $x % $site_width}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
set station_top [expr {[lindex $band_rows [expr {$rows_used - 1}] 0] / double($dbu) + 0.27}]
# The station's other cells (the south pair's capture flops, their hold
# buffers and the repeaters) may use the spine up to the top of the south
# partitions' PHY pin group. With the band alone open below 17 um, the spine's
# bottom rows were 70 to 100% full and global routing overflowed there.
set south_band [ceil_grid [expr {max(1.5 * $station_top, $south_station_height * $port_height)}] 8.64]
puts [format "south station: %d flops in %d columns of %d rows, band to %.2f um" \
  [llength $capture] $columns $rows_used $south_band]

# SPINE AND CHANNELS
# Between the south station and the north band the spine carries buses only,
# and the channels carry the clock. Soft blockages keep global placement out
# of both, and leave room for the repeaters that repair adds later.
create_blockage -soft -region [list $port_width $south_band \
  [expr {$port_width + $spine_width}] [expr {2 * $port_height + $channel_height}]]
create_blockage -soft -region [list 0 $port_height $die_width [expr {$port_height + $channel_height}]]

# PIN EDGE KEEP-OUT
# The crossbar beats leave each partition northward along its pin edge, and
# took the vertical tracks beside its crossbar pins. The router then
# reached a pin from above through the partition's own obstruction (a short
# on M5 and M6 at u_port2's xbar_valid in runs 14, 15 and 17). The layer
# above the pin layer is therefore kept free in a strip as wide as the halo
# along the span of each partition's crossbar pins, so that those pins
# leave on their own layer and change layer in the spine. Along the whole
# edge and on M3 as well, the strip took tracks on which the PHY wires climb
# to their pins, and global routing ended with overflow at the spine's south
# end (run 19).
foreach placed [insts_of_master rx_port] {
  set box [$placed getBBox]
  set pin_x 0
  set pin_count 0
  set pin_layers {}
  set span {}
  foreach iterm [$placed getITerms] {
    if {![string match xbar_* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        dict set pin_layers [[$pin_box getTechLayer] getName] 1
      }
    }
    set pin_box [$iterm getBBox]
    incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr pin_count
    if {![llength $span]} {
      set span [list [$pin_box yMin] [$pin_box yMax]]
    }
    set span [list [expr {min([lindex $span 0], [$pin_box yMin])}] [expr {max([lindex $span 1], [$pin_box yMax])}]]
  }
  if {[dict size $pin_layers] != 1} {
    error "[$placed getName] has crossbar pins on [dict keys $pin_layers], expected one layer"
  }
  set pin_layer [[ord::get_db_tech] findLayer [dict keys $pin_layers]]
  set strip [um $partition_halo]
  if {$pin_x / $pin_count > ([$box xMin] + [$box xMax]) / 2} {
    set strip_x [list [$box xMax] [expr {[$box xMax] + $strip}]]
  } else {
    set strip_x [list [expr {[$box xMin] - $strip}] [$box xMin]]
  }
  set layer [[ord::get_db_tech] findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
  odb::dbObstruction_create $block $layer [lindex $strip_x 0] [lindex $span 0] [lindex $strip_x 1] [lindex $span 1]
}

# GLOBAL PLACEMENT
# A first placement for wire length alone orders the scan chains. The chains
# are stitched before the timing-driven pass, because repair_design failed
# (ORD-2018) in a session that edited the netlist after timing-driven
# placement.
global_placement -density $top_density
source flow/scan_stitch.tcl

# The other stations find their places from the pins and partition ports that
# they connect, with timing weights from the slow corner.
global_placement -timing_driven -density $top_density
foreach item $capture {
  [lindex $item 1] setPlacementStatus PLACED
}
write_db $build_dir/4_1_global.odb
source flow/spare_cells.tcl

# REPAIR
# The ports get their buffers first, and the nets that the SDC holds by
# case analysis (scan_en and scan_mode) get their trees in the same repair.
estimate_parasitics -placement
lassign [buffer_ports_meeting_logic] port_buffers gate_buffers
puts "placement: $port_buffers port buffers, $gate_buffers beside far gates of a port"
repair_with_held_ports_free -max_wire_length $max_wire_length

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
check_constraints

# Utilization of the top's own region counts its cells and taps against the
# rows, which stop at the partitions' halos and the notch.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cell_count
}
set utilization [format "top region: %d cells, %.1f um2 in %.1f um2 of rows, %.1f%%" \
  $cell_count [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] \
  [expr {100.0 * $cell_area / $row_area}]]
puts $utilization
set handle [open $reports_dir/place_utilization.txt w]
puts $handle $utilization
close $handle

utl::redirectFileBegin $reports_dir/place_cells.txt
report_cell_usage -verbose
utl::redirectFileEnd
report_spare_cells $reports_dir/place_spares.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format summary \
  > $reports_dir/place_setup_summary.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports_dir/place_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary \
  > $reports_dir/place_hold_summary.txt
report_wns -max
report_tns -max

# STATIC DROP ESTIMATE
# The kit gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021), so they take the extraction rules' values. Each partition is
# charged a quarter of the cluster's 250 mW estimate, and the bumps are the
# tool's own 50 um grid of 16 um pads, so the figure is an estimate.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach inst [insts_of_master rx_port] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_power_mw / 1000.0}] -corner slow
}
set_pdnsim_source_settings -bump_dx [expr {int($bump_pitch)}] -bump_dy [expr {int($bump_pitch)}] \
  -bump_size [expr {int($bump_pad)}]
set_pdnsim_net_voltage -net VDD -voltage 0.63
utl::redirectFileBegin $reports_dir/place_drop.txt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type BUMPS
}
utl::redirectFileEnd

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def

# PICTURE
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python scripts/layout_picture.py $build_dir/4_place.def $reports_dir/place.png \
  --lef $port_lef 2>@1
