source flow/common.tcl

read_libraries budget
read_db $build_dir/5_cts.odb
set_parasitics_model
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# GLOBAL ROUTE
set_level_routing_layers
pin_access
global_route -congestion_report_file $reports_dir/route_congestion.rpt -verbose

# TREE LAYERS
# A level may hold its own clock tree's nets (tree_net_pattern) to a layer
# range (tree_route_layers). Each guide of such a net that spans more than
# one gcell below the range moves to the range's layer of its direction,
# and every gcell where the net changes layer or meets a pin gets a guide
# on each layer up to the range's top, so that the route stays connected.
proc lift_tree_guides {pattern range} {
  set tech [ord::get_db_tech]
  lassign [split $range -] bottom top
  set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
  set top_level [[$tech findLayer $top] getRoutingLevel]
  for {set level $bottom_level} {$level <= $top_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set target([$layer getDirection]) $layer
  }
  set lifted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    # Gcells at the ends of every guide, with the lowest layer there, and
    # the square guides that exist.
    set corners {}
    set have {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set level [[$guide getLayer] getRoutingLevel]
      set gcell [expr {min([$box dx], [$box dy])}]
      set long [expr {max([$box dx], [$box dy]) > $gcell}]
      set ends [list [list [$box xMin] [$box yMin] $gcell]]
      if {$long} {
        lappend ends [list [expr {[$box xMax] - $gcell}] [expr {[$box yMax] - $gcell}] $gcell]
      } else {
        dict set have [list [$box xMin] [$box yMin] $level] 1
      }
      foreach end $ends {
        if {![dict exists $corners $end] || [dict get $corners $end] > $level} {
          dict set corners $end $level
        }
      }
      if {$level >= $bottom_level || !$long} {
        continue
      }
      set layer $target([expr {[$box dx] > [$box dy] ? "HORIZONTAL" : "VERTICAL"}])
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      odb::dbGuide_create $net $layer $layer $rect 0
      odb::dbGuide_destroy $guide
      incr lifted
    }
    dict for {end level} $corners {
      lassign $end x y gcell
      for {} {$level < $top_level} {incr level} {
        if {[dict exists $have [list $x $y $level]]} {
          continue
        }
        set rect [odb::Rect]
        $rect init $x $y [expr {$x + $gcell}] [expr {$y + $gcell}]
        odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] $rect 0
        dict set have [list $x $y $level] 1
      }
    }
  }
  return $lifted
}
if {[info exists tree_net_pattern]} {
  puts "route: [lift_tree_guides $tree_net_pattern $tree_route_layers] guides of $tree_net_pattern nets lifted to $tree_route_layers"
}

# REPAIR ON GLOBAL ROUTES
# Timing is repaired once more on the routed estimate, setup first. The
# moved cells are routed again incrementally.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -min

# A level may leave the repair to the ECO stage instead: at the top, the
# incremental router was still in its maze stage 22 minutes after 168 repair
# buffers, and a second whole global route in the same session stopped at
# once on congestion (GRT-0116) where the first had none.
if {![info exists repair_on_global_routes]} {
  set repair_on_global_routes 1
}
# The repair bounds fanout for its own pass. The routed trees of the read
# mux's select nets (92 and 138 loads beside the SRAM column) came out with
# 1.7 times the resistance that the global routes gave, and cost run 13 its
# -39.2 ps; up to 30 loads the two agree within 10%.
if {![info exists repair_max_fanout]} {
  set repair_max_fanout 30
}
if {$repair_on_global_routes} {
  global_route -start_incremental
  set_max_fanout $repair_max_fanout [current_design]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  set_max_fanout 10000 [current_design]
  repair_timing -setup -setup_margin 10 -verbose
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
  if {[info exists output_hold_cells]} {
    source flow/top/geometry.tcl
    source flow/output_hold.tcl
    repair_output_hold [output_margin $hold_margin] global_routing
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_dont_use [get_lib_cells */HB*xp67_ASAP7*]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repair.rpt
}

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary \
  > $reports_dir/route_global_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary \
  > $reports_dir/route_global_hold_fast.txt
set slack_lines {}
foreach corner {slow fast} {
  lappend slack_lines [format "global route %s setup %.1f ps hold %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# ANTENNAS
# The technology LEF of the kit carries no antenna rules and its libraries
# no diode, so the check below is all that can be done.
check_antennas -report_file $reports_dir/route_antennas_global.txt

# DETAILED ROUTE
# A level may bound the router's passes (droute_end_iter); what is left then
# stands in the count below and in the report.
set route_limit [expr {[info exists droute_end_iter] ? [list -droute_end_iter $droute_end_iter] : {}}]
detailed_route \
  -output_drc $reports_dir/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1 \
  {*}$route_limit

check_antennas -report_file $reports_dir/route_antennas.txt
if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# The database and the DEF are written before extraction, which drops the
# patches that the router made.
write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def

# ROUTED TIMING
# The SPEF is read for each corner, since a single read leaves the fast
# corner's hold a few picoseconds off.
extract_routed_parasitics $build_dir/6_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route.spef
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary \
  > $reports_dir/route_setup_slow.txt
report_checks -path_delay max -scenes fast -group_path_count 5 -format summary \
  > $reports_dir/route_setup_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -format summary \
  > $reports_dir/route_hold_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary \
  > $reports_dir/route_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports_dir/route_electrical.txt
foreach corner {slow fast} {
  lappend slack_lines [format "routed %s setup %.1f ps hold %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
lappend slack_lines "detailed route violations $violations"
set handle [open $reports_dir/route_summary.txt w]
puts $handle [join $slack_lines \n]
close $handle
puts [join $slack_lines \n]
report_design_area
