# The SRAMs stand in one column on the west edge of the core, mirrored so
# that their pins face the logic to the east. Origins sit on the M4 pitch
# from the die origin, which puts every SRAM pin on an M4 track, and the
# SRAM pitch is a multiple of 2.16 um (eight rows) with room for the keep-out
# above and below each SRAM.
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [insts_of_master $sram_master]]
if {[llength $srams] == 0} {
  error "macros: no instance of $sram_master"
}

set m4_tracks [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [expr {([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / 1000.0}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / 1000.0}]
set pitch [expr {ceil(($sram_height + 2 * $macro_keepout_y) / 2.16) * 2.16}]
set column_height [expr {$pitch * ([llength $srams] - 1) + $sram_height}]
set y [expr {ceil($core_margin / $m4_pitch) * $m4_pitch}]
if {$y + $column_height > $die_height - $core_margin} {
  error "macros: a column of $column_height um does not fit in the core"
}
set x $core_margin

foreach sram $srams {
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MY
  set y [expr {$y + $pitch}]
}

# GAP ROWS
# The rows between two SRAMs reach the grid only through the few vias that
# the straps over the column leave there, and repair buffers placed in them
# dropped 2.19% of VDD (run 11). The tap step cuts them from the column's
# rows: a placement blockage there failed on the taps that it covered.
set row_cut_y [expr {max($macro_keepout_y, ($pitch - $sram_height) / 2.0)}]

# COLUMN CHECKS
foreach sram $srams {
  set name [$sram getName]
  if {[$sram getOrient] ne "MY"} {
    error "sram column: $name is [$sram getOrient], not MY"
  }
  if {[[$sram getBBox] yMin] % round($m4_pitch * 1000)} {
    error "sram column: $name puts its pins off the M4 tracks"
  }
}
