source flow/common.tcl

read_libraries
read_db $build_dir/6_3_eco.odb

# FILL
# Plain fillers close every row. Decap cells are left out because, placed
# after routing, their M1 can break spacing to the wires.
set fill_masters {}
foreach vt $vt_logic {
  lappend fill_masters FILLER_ASAP7_75t_$vt_suffix($vt) FILLERxp5_ASAP7_75t_$vt_suffix($vt)
}
filler_placement $fill_masters
check_placement -verbose

# SUPPLIES
global_connect
source flow/supply_check.tcl

# FINAL CHECKS
if {![design_is_routed]} {
  error "final: the design has unrouted nets"
}
check_antennas -report_file $reports_dir/final_antennas.txt
report_design_area

# VIEWS
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog -remove_cells $physical_only $build_dir/7_final.v

# PARASITICS
# The extracted SPEF serves the timing views and the hand-off.
extract_routed_parasitics $build_dir/7_final.spef

# ROUTED TIMING
# The SPEF is read for each corner, and once more after the SDC, whose port
# loads are timed wrongly until it is.
proc read_parasitics {} {
  global build_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/7_final.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_constraints
read_parasitics
check_constraints check_setup_final.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports_dir/final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 \
  > $reports_dir/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports_dir/final_electrical.txt

# The resizer names every hold buffer that it inserts hold<N>.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set lines {}
foreach corner {slow fast} {
  lappend lines [format "%s setup %.1f ps hold %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
lappend lines [format "hold buffers %d area %.2f um2 of %.2f um2 cell area (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
set handle [open $reports_dir/final_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# GDS
# KLayout reads the DEF with a copy of the platform's technology file whose
# LEF paths count from the DEF's folder, because the vias are lost with only
# a warning when those paths do not resolve. The SRAM has no layout and
# stays an empty cell.
set layout_tech $build_dir/klayout.lyt
set lefs [concat $tech_lef $cell_lef $macro_lef $block_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $layout_tech \
  --lef-files {*}$lefs \
  --reference-dir [file normalize $build_dir]
set cell_gds {}
foreach vt $vt_logic {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_$vt_suffix($vt)_220121a.gds
}
# A hardened partition's own final layout is merged in for its copies.
foreach name $black_boxes {
  set block_gds [file dirname $build_dir]/$name/7_final.gds
  if {![file exists $block_gds]} {
    error "final: no layout of $name at $block_gds"
  }
  lappend cell_gds [file normalize $block_gds]
}
exec klayout -zz \
  -rd top=$top \
  -rd def_file=[file normalize $build_dir/7_final.def] \
  -rd technology_file=$layout_tech \
  -rd layouts=[join $cell_gds " "] \
  -rd empty_allowed=fakeram.* \
  -rd output=$build_dir/7_final.gds \
  -r flow/merge_gds.py \
  >@ stdout 2>@ stderr
