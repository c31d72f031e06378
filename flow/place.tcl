source flow/common.tcl

read_libraries
read_db $build_dir/4_1_global.odb
read_constraints
set_parasitics_model
source flow/spare_cells.tcl

# REPAIR
# A level that asks for it (buffer_input_ports) buffers each input that
# meets a logic gate beside its pin first. Run 23's partition, with a
# minimum input delay of 43 ps on its configuration inputs, took no hold
# buffer there, and 43 of them met the comparators' gates bare.
estimate_parasitics -placement
if {[info exists buffer_input_ports] && $buffer_input_ports} {
  source flow/top/geometry.tcl
  set port_buffer_directions {INPUT}
  set port_buffer_kinds {logic}
  source flow/top/port_buffers.tcl
  lassign [buffer_ports_meeting_logic] port_buffers gate_buffers
  puts "placement: $port_buffers input port buffers, $gate_buffers beside far gates of a port"
}
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
source flow/supply_check.tcl
source flow/macro_check.tcl

# REPORTS
estimate_parasitics -placement
check_constraints
utl::redirectFileBegin $reports_dir/place_cells.txt
report_cell_usage -verbose
utl::redirectFileEnd
report_design_area
report_spare_cells $reports_dir/place_spares.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary \
  > $reports_dir/place_setup_summary.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports_dir/place_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary \
  > $reports_dir/place_hold_summary.txt
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
