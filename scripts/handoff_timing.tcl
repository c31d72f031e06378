# HAND-OFF TIMING
# One level, mode and corner a session, from the repository's root. Only the
# kit's libraries and the hand-off folder's netlist, partition views, SPEF
# and resolved SDC are read. The worst setup and hold slack go to SLACKS in ns.
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set views [file normalize $::env(HANDOFF_VIEWS)]
set slacks [file normalize $::env(SLACKS)]

source scripts/targets/flat_design.tcl

set status [catch {
  file delete $slacks
  set netlist $views/$level/$level.v
  set spef $views/$level/$level.spef
  set sdc $views/$level/${level}_${mode}_$corner.sdc
  set partition_lib $views/rx_port/rx_port_$corner.lib
  foreach path [list $netlist $spef $sdc $partition_lib] {
    if {![file exists $path]} {
      error "no file $path"
    }
  }

  # STANDS ALONE
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^\s*#} $line]} {
      continue
    }
    if {[regexp {^\s*source\s|at_mean_arrival|/opt/signoff|constraints/|build/} $line]} {
      error "$sdc reads outside the hand-off: $line"
    }
  }

  # DESIGN
  read_corner_libraries $corner
  if {$level eq "bremen_rx"} {
    read_liberty $partition_lib
  }
  read_verilog $netlist
  link_design $level

  # CONSTRAINTS
  # The session works in the hand-off folder, so that a relative path in the
  # SDC can reach nothing else.
  cd $views
  read_sdc_checked $sdc
  if {[info commands at_mean_arrival] ne ""} {
    error "at_mean_arrival is defined after $sdc"
  }
  read_spef $spef

  # TIMING
  # The settings of sign-off's timing check.
  sta::set_analysis_type_cmd on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  report_checks -path_delay min_max -format end -digits 4
  set handle [open $slacks w]
  puts $handle "setup [format %.6f [expr {$setup * 1e9}]]"
  puts $handle "hold [format %.6f [expr {$hold * 1e9}]]"
  puts $handle end
  close $handle
} message]

if {$status} {
  puts "handoff timing: $level $mode $corner: $message"
  file delete $slacks
  exit 1
}
exit 0
