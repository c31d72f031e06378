source flow/common.tcl

read_libraries
read_db $build_dir/5_cts.odb
set_parasitics_model
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ROUTING LAYERS
# Signals use M2 up to the level's top layer, for global and detailed
# routing alike. Clock nets start at M4, whose resistance is close to the M5
# figure that the tree was built with, unless the level names its own range.
if {![info exists clock_route_layers]} {
  set clock_route_layers M4-$max_route_layer
}
set_routing_layers -signal M2-$max_route_layer -clock $clock_route_layers

# The global router is given three quarters of every layer, as the platform
# does, so that the detailed router keeps room for pin access beside the
# 256-bit buses. With it the partition routes globally at 28% usage and
# without overflow.
set_global_routing_layer_adjustment M2-$max_route_layer 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $reports_dir/route_congestion.rpt -verbose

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
if {$repair_on_global_routes} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin 10 -verbose
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_route.spef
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
