source flow/common.tcl
source flow/eco_common.tcl

# SPOT ECO ON THE LAST ROUND
# The ECO rounds route every net again after their repair, and a net can
# come out of that route longer, or on other layers, than the extraction
# that it was repaired on. In run 21 the top's second round left one pin
# over the slew limit: place12302/A, fed from u_port3's xbar_data[91] over
# 246 um to the north station, at 322.3 ps against 320 at the slow corner,
# where the first round's extraction had read 215 ps. This stage repairs the
# slew, capacitance and fanout misses left on the last round's extraction,
# moves only the new and resized cells, and routes again only the nets that
# touch them, so that the rest of the routing, and its timing, stays as it
# is. Setup and hold are left to the rounds before. With nothing to repair
# the database and its SPEF pass through unchanged.
set input $build_dir/6_2_eco
set output $build_dir/6_3_eco
# A round with nothing to repair writes no SPEF: the last one written stands.
foreach spef [list $input.spef $build_dir/6_1_eco.spef $build_dir/6_route.spef] {
  if {[file exists $spef]} {
    break
  }
}
set prefix eco3
file delete -force $output.odb $output.spef

read_libraries budget
read_db $input.odb
set_parasitics_model
# Placement estimates stand under the extraction for the nets that the
# repair splits, as in the rounds before.
estimate_parasitics -placement
set block [ord::get_db_block]
read_parasitics $spef
set ::clock_tree_built 1
read_constraints
read_parasitics $spef

set lines [summary before]
if {![electrical_violations]} {
  lappend lines "eco3: nothing to repair"
  # A copy keeps its source's date, which left make taking the copy for out
  # of date and running this round again at every call (run 21, part 2):
  # the copies are dated now.
  file copy $input.odb $output.odb
  file copy $spef $output.spef
  file mtime $output.odb [clock seconds]
  file mtime $output.spef [clock seconds]
} else {
  set before [cells_as_placed]
  set_level_routing_layers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  set changed [legalize_changes $before]
  set touched [touched_nets $before]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend lines [format "eco3: %d cells new or resized, %d nets touched and routed again: %s" \
    [llength $changed] [dict size $touched] [join [lsort [dict keys $touched]] " "]]
  lappend lines {*}[route_eco $prefix]
  check_antennas -report_file $reports_dir/${prefix}_antennas.txt
  write_db $output.odb
  extract_routed_parasitics $output.spef
  read_parasitics $output.spef
  lappend lines {*}[summary after]
}
set handle [open $reports_dir/${prefix}_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
