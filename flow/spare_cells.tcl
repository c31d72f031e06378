# SPARE CELLS
# Sourced after global placement and the scan stitch, so that the spare
# flops join no chain, and ahead of repair, which must find the tie nets
# held. The stage's detailed placement legalizes the groups.
set spare_group {
  tie     TIELOx1_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0  NOR2x1_ASAP7_75t_L
  nor2_1  NOR2x1_ASAP7_75t_L
  inv_0   INVx1_ASAP7_75t_L
  inv_1   INVx1_ASAP7_75t_L
  ao21    AO21x1_ASAP7_75t_L
  mux     AO22x1_ASAP7_75t_L
  xor2    XOR2x2_ASAP7_75t_L
  buf_0   BUFx2_ASAP7_75t_L
  buf_1   BUFx4_ASAP7_75t_L
  flop    DFFHQNx1_ASAP7_75t_L
}
# Spare area as a share of the cell area at this point, in percent. The cell
# area grows about a fifth by the final database.
set spare_share 1.0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
set spare_width 0
foreach {name master_name} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: no master $master_name"
  }
  incr spare_width [$master getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_area [expr {double($spare_width) * $row_height}]

set spare_basis 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set spare_basis [expr {$spare_basis + double([$master getWidth]) * [$master getHeight]}]
  }
}
set spare_row_area 0.0
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spare_row_area [expr {$spare_row_area + double([$box dx]) * [$box dy]}]
  lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [[$row getSite] getWidth]]
}
set rows_west [tcl::mathfunc::min {*}[lmap row $spare_rows {lindex $row 0}]]
set rows_south [tcl::mathfunc::min {*}[lmap row $spare_rows {lindex $row 1}]]
set rows_east [tcl::mathfunc::max {*}[lmap row $spare_rows {lindex $row 2}]]
set rows_north [tcl::mathfunc::max {*}[lmap row $spare_rows {lindex $row 3}]]

# GRID
# The pitch gives each group its share of the row area. The grid spans the
# rows' bounding box in whole steps, with a point at the middle of each tile.
set spare_wanted [expr {$spare_share / 100.0 * $spare_basis / $spare_area}]
set spare_pitch [expr {sqrt($spare_row_area / $spare_wanted)}]
set spare_columns [expr {int(ceil(($rows_east - $rows_west) / $spare_pitch))}]
set spare_grid_rows [expr {int(ceil(($rows_north - $rows_south) / $spare_pitch))}]
set spare_pitch_x [expr {double($rows_east - $rows_west) / $spare_columns}]
set spare_pitch_y [expr {double($rows_north - $rows_south) / $spare_grid_rows}]

set hard_blockages {}
set all_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend all_blockages $corners
  if {![$blockage isSoft]} {
    lappend hard_blockages $corners
  }
}

# The nearest place to a point in a row that holds the whole group, clear of
# the blockages given and within half a pitch. Returns {x y orient distance}
# of the group's west end, or an empty list.
proc group_site {x y blockages} {
  global spare_rows spare_width spare_pitch_x spare_pitch_y
  set best {}
  set best_distance [expr {($spare_pitch_x + $spare_pitch_y) / 2}]
  foreach row $spare_rows {
    lassign $row west south east north orient site
    if {$east - $west < $spare_width} {
      continue
    }
    set start [expr {min(max($x - $spare_width / 2, $west), $east - $spare_width)}]
    set start [expr {$start - ($start - $west) % $site}]
    set distance [expr {abs($start + $spare_width / 2 - $x) + abs(($south + $north) / 2 - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set blocked 0
    foreach box $blockages {
      lassign $box bx0 by0 bx1 by1
      if {$start < $bx1 && $start + $spare_width > $bx0 && $south < $by1 && $north > $by0} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      set best [list $start $south $orient $distance]
      set best_distance $distance
    }
  }
  return $best
}

# SITES
# Points on the rows take their place first, under soft blockages too, since
# repair places its repeaters there. A point that falls on a macro, its
# keep-out, a partition or the notch then moves to the nearest row, which
# gives the edges of the top's band their own groups, but is dropped where a
# group already stands within half a pitch. It never moves under a soft
# blockage, which keeps groups out of the top's channels. Those hold the
# H-tree's arms and four repeaters (run 24), and the spine's tree once
# reached the flops of two groups moved into the west channel at 644 and
# 649 ps, against at most 548 ps for every other flop.
set on_rows {}
set off_rows {}
for {set row_index 0} {$row_index < $spare_grid_rows} {incr row_index} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {round($rows_west + ($column + 0.5) * $spare_pitch_x)}]
    set y [expr {round($rows_south + ($row_index + 0.5) * $spare_pitch_y)}]
    set site [group_site $x $y $hard_blockages]
    if {[llength $site] && [lindex $site 3] < $spare_width} {
      lappend on_rows $site
      continue
    }
    set site [group_site $x $y $all_blockages]
    if {[llength $site]} {
      lappend off_rows $site
    }
  }
}
set spare_sites $on_rows
set spacing [expr {min($spare_pitch_x, $spare_pitch_y) / 2}]
foreach site $off_rows {
  lassign $site x y
  set crowded 0
  foreach other $spare_sites {
    if {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) < $spacing} {
      set crowded 1
      break
    }
  }
  if {!$crowded} {
    lappend spare_sites $site
  }
}
if {![llength $spare_sites]} {
  error "spare cells: no grid point lies near a row"
}
set spare_sites [lsort -integer -index 1 [lsort -integer -index 0 $spare_sites]]

# GROUPS
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
set spare_count 0
set spare_held {}
foreach site $spare_sites {
  lassign $site cell_x cell_y orient
  set prefix spare_$spare_count
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  foreach {name master_name} $spare_group {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
    if {$name ne "flop"} {
      lappend spare_held ${prefix}_$name
    }
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr cell_x [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$name eq "tie"} {
        $iterm connect $tie_net
      } elseif {$name eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  incr spare_count
}

# DONT TOUCH
# The gates, tie cells and tie nets are held. The flops stay free, because
# the clock tree builder stops on a held sink (ODB-0370). Supplies are joined
# first, since global_connect skips a held cell (ODB-0383).
global_connect
set_dont_touch [get_cells $spare_held]
set_dont_touch [get_nets spare_*_low]
odb::dbIntProperty_create $block spare_groups $spare_count
puts [format "spare cells: %d groups on a %d x %d grid at %.2f x %.2f um" \
  $spare_count $spare_columns $spare_grid_rows [expr {$spare_pitch_x / $dbu}] [expr {$spare_pitch_y / $dbu}]]

# REPORT
# Count, area and share, and the largest Manhattan distance from the centre
# of a logic cell to the middle of its nearest group, after legalization.
proc report_spare_cells {file} {
  global spare_group spare_columns spare_grid_rows spare_pitch_x spare_pitch_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  set total_area 0.0
  set total_count 0
  set cell_area 0.0
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      incr total_count
      set total_area [expr {$total_area + $area}]
      dict lappend centres $group [list $x $y]
    } else {
      lappend logic [list [$inst getName] $x $y]
    }
  }
  set middles {}
  dict for {group points} $centres {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend middles [list $group [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  set worst 0
  set worst_cell ""
  foreach cell $logic {
    lassign $cell name x y
    set nearest ""
    foreach middle $middles {
      set distance [expr {abs($x - [lindex $middle 1]) + abs($y - [lindex $middle 2])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell $name
    }
  }
  set scale [expr {double($dbu) * $dbu}]
  set lines {}
  lappend lines [format "spare groups %d of %d cells each, %d cells, %.2f um2, %.2f%% of %.2f um2 cell area" \
    [llength $middles] [expr {[llength $spare_group] / 2}] $total_count [expr {$total_area / $scale}] \
    [expr {100.0 * $total_area / $cell_area}] [expr {$cell_area / $scale}]]
  lappend lines [format "grid %d x %d at %.2f x %.2f um" $spare_columns $spare_grid_rows \
    [expr {$spare_pitch_x / $dbu}] [expr {$spare_pitch_y / $dbu}]]
  lappend lines [format "largest distance from a logic cell to its nearest group %.2f um (%s)" \
    [expr {$worst / double($dbu)}] $worst_cell]
  foreach middle [lsort -integer -index 0 $middles] {
    lassign $middle group x y
    lappend lines [format "group %d at %.2f %.2f um" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join [lrange $lines 0 2] \n]
}
