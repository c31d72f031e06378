# PARTITION SIDE BY PORT GROUP
# The worst setup and hold slack of each port group of rx_port on its own,
# from its final netlist, its SPEF and its SDC of the mode, at one corner a
# session. The partition's SDC holds each port to its budget, so this slack
# is what the partition leaves of its share. PORT_BUILD names another build
# folder.
if {![info exists ::env(FLAT_MODE)] || ![info exists ::env(FLAT_CORNER)]} {
  puts "partition groups: set FLAT_MODE and FLAT_CORNER"
  exit 1
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set build [expr {[info exists ::env(PORT_BUILD)] ? $::env(PORT_BUILD) : "build"}]
set out_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "$build/reports"}]
set table $out_dir/partition_groups_${mode}_$corner.txt
file mkdir $out_dir
file delete $table

source scripts/targets/flat_design.tcl
source scripts/reports/paths.tcl

set status [catch {
  sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set netlist $build/rx_port/7_final.v
  set spef $build/rx_port/7_final.spef
  set sdc constraints/rx_port_$mode.sdc
  foreach path [list $netlist $spef $sdc] {
    if {![file exists $path]} {
      error "no file $path"
    }
  }
  if {$mode ni {func shift} || $corner ni {slow fast}} {
    error "FLAT_MODE must be func or shift and FLAT_CORNER slow or fast"
  }
  read_corner_libraries $corner
  read_verilog $netlist
  link_design rx_port
  read_spef $spef
  read_sdc_checked $sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

  set rows {}
  foreach {name direction patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      error "$name: no port matches $patterns"
    }
    foreach check {setup hold} {
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set path [path_of $name $check [list $side $ports]]
      if {$path eq ""} {
        lappend rows [format "%-22s %-5s  not timed" $name $check]
      } else {
        lappend rows [format "%-22s %-5s %8s  %s -> %s" $name $check [ps [dict get $path slack]] \
          [dict get $path startpoint] [dict get $path endpoint]]
      }
    }
  }
  set handle [open $table w]
  puts $handle "rx_port alone, mode $mode, corner $corner: $netlist, $spef, $sdc"
  puts $handle "worst slack of the paths from an input group or to an output group, against the budget that the SDC sets, in ps"
  puts $handle [format "%-22s %-5s %8s  %s" group check slack "startpoint -> endpoint"]
  puts $handle [join $rows \n]
  close $handle
  puts [read [open $table]]
} message]

if {$status} {
  puts "partition groups: $message"
  file delete $table
  exit 1
}
exit 0
