package require json

# PATHS
# What the boundary, port group, budget and allowance scripts share: times in
# ps, the worst timed path of a selection as the dict of sta's JSON report,
# the times of clk at a leaf pin, the partition's port groups and pins, and
# each copy's mean clock arrival.
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The worst path of one selection and check, or an empty string where no path
# is timed. A line ahead of the report other than a warning, or a path without
# its main fields, stops the report.
proc path_of {name check selection} {
  set min_max [expr {$check eq "setup" ? "max" : "min"}]
  sta::redirect_string_begin
  set failed [catch {report_checks -path_delay $min_max {*}$selection -group_path_count 1 \
    -endpoint_path_count 1 -format json} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$name $check: $message"
  }
  set start [string first "\{\"checks\"" $text]
  if {$start < 0} {
    error "$name $check: no path report in: [string range $text 0 200]"
  }
  foreach line [split [string range $text 0 [expr {$start - 1}]] \n] {
    if {[string trim $line] ne "" && ![string match Warning* $line]} {
      error "$name $check: unread line ahead of the path report: $line"
    }
  }
  set checks [dict get [json::json2dict [string range $text $start end]] checks]
  if {![llength $checks]} {
    return ""
  }
  if {[llength $checks] != 1} {
    error "$name $check: [llength $checks] paths where one was asked for"
  }
  set path [lindex $checks 0]
  foreach key {startpoint endpoint slack source_path data_arrival_time} {
    if {![dict exists $path $key]} {
      error "$name $check: the path has no $key"
    }
  }
  return $path
}

# CLK AT LEAF PINS
# The data of clk at a leaf pin, in ps, for each transition: the latest or
# the earliest arrival, and the tightest required time where a check waits.
# A launch of another clock and a path of the clock tree are left out.
proc pin_times {pin side} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) } $tag -> clock] || $clock ne "clk"
          || [string match {*(clock *} $tag]} {
        continue
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      if {[dict exists $found $transition arrival]} {
        set arrival [tcl::mathfunc::$side $arrival [dict get $found $transition arrival]]
      }
      dict set found $transition arrival $arrival
      set required [sta::time_sta_ui [$path required]]
      if {abs($required) < 1e9} {
        if {[dict exists $found $transition required]} {
          set required [tcl::mathfunc::$other $required [dict get $found $transition required]]
        }
        dict set found $transition required $required
      }
    }
    $paths finish
  }
  return $found
}

proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# PORT GROUPS
# The partition's port groups, each a name, a direction and its pin patterns,
# from the budget table that the partition's SDC also reads. Every port of
# rx_port but its clock and the scan controls is in one group. BUDGETS_FILE
# names another table.
set budgets_file [expr {[info exists ::env(BUDGETS_FILE)] ? $::env(BUDGETS_FILE) : "constraints/rx_port_budgets.tcl"}]
source $budgets_file
foreach name {partition_budgets budget_allowance unread_partition_inputs} {
  if {![info exists $name]} {
    error "$budgets_file sets no $name"
  }
}
set port_groups {}
foreach group_budget $partition_budgets {
  if {[llength $group_budget] != 5 || [lindex $group_budget 1] ni {input output}} {
    error "$budgets_file: a group is not {name input|output patterns max min}: $group_budget"
  }
  lappend port_groups {*}[lrange $group_budget 0 2]
}

# The partition pins of every copy whose names match and whose direction is
# given, less the pins that match skip.
proc boundary_pins {direction patterns {skip {}}} {
  global flat_partitions
  set found {}
  foreach inst $flat_partitions {
    foreach pin [get_pins -quiet -filter "direction == $direction" $inst/*] {
      set name [get_property $pin lib_pin_name]
      set keep 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set keep 1
        }
      }
      foreach pattern $skip {
        if {[string match $pattern $name]} {
          set keep 0
        }
      }
      if {$keep} {
        lappend found $pin
      }
    }
  }
  if {![llength $found]} {
    error "no $direction partition pin matches $patterns"
  }
  return $found
}

# COPY MEANS
# The partition's budgets count from the mean clock arrival at the registers
# of each copy, midway between early and late, in seconds.
proc copy_means {corner} {
  global flat_partitions
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set means {}
  foreach inst $flat_partitions {
    set total 0.0
    set count 0
    dict for {pin corners} $latencies {
      if {[string match $inst/* [get_full_name $pin]]} {
        set total [expr {$total + [dict get $corners $corner]}]
        incr count
      }
    }
    if {!$count} {
      error "no register clock arrival inside $inst"
    }
    dict set means $inst [expr {$total / $count}]
  }
  return $means
}

# The setup or hold uncertainty that an SDC sets on a clock, in seconds.
proc clock_uncertainty {sdc check clock} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+\[get_clocks\s+\{?([^\]\}]*)} $line -> kind value clocks]
        && $kind eq $check && $clock in $clocks} {
      return [sta::time_ui_sta $value]
    }
  }
  error "$sdc sets no $check uncertainty on $clock"
}
