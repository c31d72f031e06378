# MEAN ARRIVAL ON THE HAND-OFF VIEWS
# One level, mode and corner a session, from the repository's root. The
# level's SDC is read as sign-off reads it, and every at_mean_arrival call
# writes its clock and the register clock pin that it chose to REFERENCES.
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(HANDOFF_VIEWS)
set references [file normalize $::env(REFERENCES)]

source scripts/targets/flat_design.tcl

set status [catch {
  file delete $references
  set sdc constraints/${level}_$mode.sdc
  set netlist $views/$level/$level.v
  set spef $views/$level/$level.spef
  set partition_lib $views/rx_port/rx_port_$corner.lib
  set partition_lef $views/rx_port/rx_port.lef
  foreach path [list $sdc $netlist $spef $partition_lib $partition_lef] {
    if {![file exists $path]} {
      error "no file $path"
    }
  }

  # DESIGN
  # The helper leaves the macros out of the mean, and it knows them by their
  # LEF, so the session runs in openroad with every LEF read.
  read_corner_libraries $corner
  read_lef $tech_lef
  foreach lef [concat $cell_lef $macro_lef] {
    read_lef $lef
  }
  if {$level eq "bremen_rx"} {
    read_lef $partition_lef
    read_liberty $partition_lib
  }
  read_verilog $netlist
  link_design $level
  read_spef $spef

  # RECORDED CALLS
  # The SDC's own source line is dropped, because sourcing the helper again
  # would replace the recording procedure.
  source /opt/signoff/sdc.tcl
  rename at_mean_arrival signoff_at_mean_arrival
  set out [open $references w]
  set calls 0
  proc at_mean_arrival {clock} {
    global out calls
    set words [signoff_at_mean_arrival $clock]
    if {[llength $words] != 4} {
      error "at_mean_arrival $clock gave no reference pin ($words)"
    }
    incr calls
    puts $out "call $calls [lindex $words 1] [sta::get_full_name [lindex $words 3]]"
    return $words
  }

  set ::clock_tree_built 1
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regsub -all -line {^source /opt/signoff/sdc\.tcl[ \t]*$} $text {} text] != 1} {
    error "$sdc does not source /opt/signoff/sdc.tcl exactly once"
  }
  uplevel #0 $text
  if {!$calls} {
    error "$sdc calls no at_mean_arrival"
  }

  # SLACK AS SIGN-OFF READS IT
  # For the record only: the helper's SDC on these views, with the session
  # settings of sign-off's timing check.
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef
  puts $out "slack setup [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
  puts $out "slack hold [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
  puts $out end
  close $out
} message]

if {$status} {
  puts "handoff arrival: $level $mode $corner: $message"
  file delete $references
  exit 1
}
exit 0
