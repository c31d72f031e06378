if {![info exists ::env(FLAT_MODE)] || ![info exists ::env(FLAT_CORNER)]} {
  puts "flat boundary: set FLAT_MODE and FLAT_CORNER"
  exit 1
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source scripts/targets/flat_design.tcl
source scripts/reports/paths.tcl
set out_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "$flat_build/reports"}]
set table $out_dir/flat_boundary_${mode}_$corner.txt

file mkdir $out_dir
file delete $table

# Clock arrival at the end of a clock path, from the clock's source.
proc clock_arrival {points} {
  if {![llength $points]} {
    return ""
  }
  return [expr {[dict get [lindex $points end] arrival] - [dict get [lindex $points 0] arrival]}]
}

# The worst path of one class and check as a table row. The data path delay
# is split by the level of each point's instance: every step of arrival goes
# to the level of the pin that it reaches. A path from an input port keeps the
# port's arrival (its input delay after the reference register's clock) apart.
# No path gives an empty row.
proc worst_path {name check selection} {
  set path [path_of $name $check $selection]
  if {$path eq ""} {
    return ""
  }

  set launch [clock_arrival [expr {[dict exists $path source_clock_path] ? [dict get $path source_clock_path] : {}}]]
  set capture [clock_arrival [expr {[dict exists $path target_clock_path] ? [dict get $path target_clock_path] : {}}]]
  set points [dict get $path source_path]
  set input 0.0
  if {$launch eq ""} {
    set previous 0.0
    if {[dict get [lindex $points 0] instance] eq ""} {
      set input [dict get [lindex $points 0] arrival]
      set previous $input
      set points [lrange $points 1 end]
    }
  } else {
    set previous [dict get [lindex [dict get $path source_clock_path] end] arrival]
  }
  set partition 0.0
  set top 0.0
  foreach point $points {
    set step [expr {[dict get $point arrival] - $previous}]
    set previous [dict get $point arrival]
    if {[regexp {^u_port\d/} [dict get $point instance]]} {
      set partition [expr {$partition + $step}]
    } else {
      set top [expr {$top + $step}]
    }
  }
  # A bound set with -ignore_clock_latency reports its data arrival without
  # the launch clock's latency.
  set arrival [dict get $path data_arrival_time]
  if {abs($previous - $arrival) > 1e-13 && ($launch eq "" || abs($previous - $launch - $arrival) > 1e-13)} {
    error "$name $check: the path's points end at [ps $previous] ps, not at its data arrival of [ps $arrival] ps"
  }

  # A path through an SRAM rests on its typical-only view.
  set estimate ""
  foreach point [dict get $path source_path] {
    if {[string match fakeram* [dict get $point cell]]} {
      set estimate "  (estimate, SRAM view)"
    }
  }
  return [format "%-34s %-5s %8s %8s %8s %9s %8s %8s  %s -> %s%s" $name $check [ps [dict get $path slack]] \
    [expr {$launch eq "" ? "port" : [ps $launch]}] [expr {$capture eq "" ? "port" : [ps $capture]}] \
    [ps $partition] [ps $top] [expr {$input == 0.0 ? "-" : [ps $input]}] \
    [dict get $path startpoint] [dict get $path endpoint] $estimate]
}

# PORT GROUPS
# Each group's worst path is placed against the copy's mean: an input
# crosses the boundary at its first point inside a copy, an output at its
# last. The top's share of an input is the time from the copy's mean to the
# crossing; of an output, the period less the setup uncertainty, less the
# partition's part and the slack.
proc group_row {name check direction selection means period uncertainty} {
  set path [path_of $name $check $selection]
  if {$path eq ""} {
    return [format "%-22s %-5s  not timed" $name $check]
  }
  set copy ""
  set crossing ""
  foreach point [dict get $path source_path] {
    if {[regexp {^(u_port\d)/} [dict get $point instance] -> inst]} {
      if {$direction eq "input" && $copy eq ""} {
        set copy $inst
        set crossing [dict get $point arrival]
      } elseif {$direction eq "output"} {
        set copy $inst
        set crossing [dict get $point arrival]
      }
    }
  }
  if {$copy eq ""} {
    error "$name $check: the worst path [dict get $path startpoint] -> [dict get $path endpoint] enters no copy"
  }
  set relative [expr {$crossing - [dict get $means $copy]}]
  set slack [dict get $path slack]
  if {$check ne "setup"} {
    set share -
  } elseif {$direction eq "input"} {
    set share [ps $relative]
  } else {
    set share [ps [expr {$period - $uncertainty - $relative - $slack}]]
  }
  return [format "%-22s %-5s %8s %-7s %9s %9s %9s  %s -> %s" $name $check [ps $slack] $copy \
    [ps [dict get $means $copy]] [ps $relative] $share [dict get $path startpoint] [dict get $path endpoint]]
}

set status [catch {
  sta::set_thread_count $threads
  set header {}
  load_flat_design $mode $corner 0 {lappend ::header}

  # CLASSES
  # Each class but the APB crossing is named by the partition pins that its
  # paths cross. Every partition pin is in exactly one class, scan_en and
  # scan_mode among the spine's inputs, although case analysis holds them.
  set classes [list \
    "PHY to partition" [list -through [boundary_pins input {phy_*}]] \
    "partition to crossbar outputs" [list -through [boundary_pins output {xbar_*}]] \
    "partition to transmit station" [list -through [boundary_pins output {tx_*}]] \
    "crossbar credits to partition" [list -through [boundary_pins input {xbar_credit_count*}]] \
    "spine to partition" [list -through [boundary_pins input {*} {clk phy_* xbar_credit_count*}]] \
    "partition to spine" [list -through [boundary_pins output {*} {xbar_* tx_*}]] \
    "APB crossing, apb_pclk to clk" [list -from [get_clocks apb_pclk] -to [get_clocks clk]]]

  # A class must have a setup path. Its hold check can be absent where the
  # SDC lifts it, as between the asynchronous clocks.
  set rows {}
  foreach {name selection} $classes {
    set row [worst_path $name setup $selection]
    if {$row eq ""} {
      error "$name: no setup path is timed"
    }
    lappend rows $row
    set row [worst_path $name hold $selection]
    if {$row eq ""} {
      set row [format "%-34s %-5s  not timed, the SDC sets no hold check" $name hold]
    }
    lappend rows $row
  }

  set means [copy_means $corner]
  set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
  set uncertainty [clock_uncertainty constraints/bremen_rx_$mode.sdc setup clk]
  set group_rows {}
  foreach {name direction patterns} $port_groups {
    set selection [list -through [boundary_pins $direction $patterns]]
    foreach check {setup hold} {
      lappend group_rows [group_row $name $check $direction $selection $means $period $uncertainty]
    }
  }

  set handle [open $table w]
  puts $handle [join $header \n]
  puts $handle "slack, clock arrival at the launch and capture registers from the clock's port, data path delay\
    in each level and arrival at an input port, in ps"
  puts $handle [format "%-34s %-5s %8s %8s %8s %9s %8s %8s  %s" class check slack launch capture partition top \
    input "startpoint -> endpoint"]
  puts $handle [join $rows \n]
  puts $handle ""
  puts $handle "BY PORT GROUP: the worst path through each group of partition pins over the four copies, the copy's\
    mean clock arrival at its registers, the boundary crossing against that mean, and the top's share of a\
    setup path (an input: the crossing; an output: the period less [ps $uncertainty] ps of setup uncertainty,\
    the partition's part and the slack), in ps"
  puts $handle [format "%-22s %-5s %8s %-7s %9s %9s %9s  %s" group check slack copy "copy mean" crossing \
    "top share" "startpoint -> endpoint"]
  puts $handle [join $group_rows \n]
  close $handle
  puts [read [open $table]]
} message]

if {$status} {
  puts "flat boundary: $message"
  file delete $table
  exit 1
}
exit 0
