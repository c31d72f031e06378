package require json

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

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The worst slack of the paths from (an input group) or to (an output group)
# the ports, with the path's ends; empty where no path is timed.
proc group_slack {direction ports check} {
  set min_max [expr {$check eq "setup" ? "max" : "min"}]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  sta::redirect_string_begin
  set failed [catch {report_checks $side $ports -path_delay $min_max -group_path_count 1 \
    -endpoint_path_count 1 -format json} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$check $side: $message"
  }
  set start [string first "\{\"checks\"" $text]
  if {$start < 0} {
    error "$check $side: no path report in: [string range $text 0 200]"
  }
  set checks [dict get [json::json2dict [string range $text $start end]] checks]
  if {![llength $checks]} {
    return ""
  }
  set path [lindex $checks 0]
  foreach key {startpoint endpoint slack} {
    if {![dict exists $path $key]} {
      error "$check $side: the path has no $key"
    }
  }
  return [list [dict get $path slack] [dict get $path startpoint] [dict get $path endpoint]]
}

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
  source flow/kit.tcl
  array set corner_library {slow SS fast FF}
  suppress_msg 1212
  define_corners $corner
  foreach lib [concat [liberty_files $corner_library($corner) $vt_logic] $macro_liberty] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design rx_port
  read_spef $spef
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^Warning:.*$} $log]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading $sdc: [lindex $warnings 0]"
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

  set groups [list \
    PHY input {phy_*} \
    "crossbar beats" output {xbar_data* xbar_valid xbar_first xbar_last xbar_vc* xbar_cancel} \
    "credit count" input {xbar_credit_count*} \
    "ACK, NAK, credits" output {tx_*} \
    configuration input {cfg_*} \
    status output {sts_*} \
    reset input {rst_n} \
    "scan in" input {scan_in*} \
    "scan out" output {scan_out*}]
  set rows {}
  foreach {name direction patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      error "$name: no port matches $patterns"
    }
    foreach check {setup hold} {
      set found [group_slack $direction $ports $check]
      if {$found eq ""} {
        lappend rows [format "%-22s %-5s  not timed" $name $check]
      } else {
        lassign $found slack start end
        lappend rows [format "%-22s %-5s %8s  %s -> %s" $name $check [ps $slack] $start $end]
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
