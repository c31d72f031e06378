if {![info exists ::env(FLAT_MODE)] || ![info exists ::env(FLAT_CORNER)]} {
  puts "flat budgets: set FLAT_MODE and FLAT_CORNER"
  exit 1
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir [expr {[info exists ::env(TARGETS_DIR)] ? $::env(TARGETS_DIR) : "build/targets/flat"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set budget_key flat_budget_margin_ps_$corner
set untimed_key flat_budget_untimed_pins_$corner
set insertion_key partition_insertion_error_ps_$corner
set keys [expr {$corner eq "typical" ? [list $insertion_key] : [list $budget_key $untimed_key $insertion_key]}]
set table $out_dir/budgets_$corner.rpt
set excerpt $out_dir/budgets_${corner}_paths.rpt

file mkdir $out_dir
foreach key [list $budget_key $untimed_key $insertion_key] {
  file delete $out_dir/$key.txt
}
file delete $table $excerpt

source scripts/targets/records.tcl

proc note {text} {
  global table
  note_to $table $text
}

proc fixed {value} {
  return [format %.1f $value]
}

# The latest (max) or earliest (min) arrival at an input pin of a copy, read
# at the copy's earliest load on the pin's net, so the whole boundary wire
# counts to the top. Empty where no checked path crosses the pin.
proc input_arrival {pin side} {
  set times {}
  foreach load [leaf_pins [[$pin term] net] input] {
    dict for {transition time} [pin_times $load $side] {
      if {![dict exists $time required]} {
        continue
      }
      set arrival [dict get $time arrival]
      if {[dict exists $times $transition]} {
        set arrival [expr {min($arrival, [dict get $times $transition])}]
      }
      dict set times $transition $arrival
    }
  }
  if {![dict size $times]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}[dict values $times]]
}

# The tightest setup (max) or hold (min) required time of an output pin of a
# copy, read at the copy's driver of the pin. Each load of the top on the
# pin's net gives its required time less its wire from the driver, so checks
# inside the copy on the same driver are left out. Empty where no checked
# path crosses the pin.
proc output_required {pin side} {
  set name [get_full_name $pin]
  set drivers [leaf_pins [[$pin term] net] output]
  if {[llength $drivers] > 1} {
    error "$name has [llength $drivers] drivers in its copy"
  }
  if {[llength [get_ports -quiet -of_objects [$pin net]]]} {
    error "$name reaches a port of the top with no cell between"
  }
  if {![llength $drivers]} {
    return ""
  }
  set source [pin_times [lindex $drivers 0] $side]
  set tightest ""
  foreach load [leaf_pins [$pin net] input] {
    dict for {transition time} [pin_times $load $side] {
      if {![dict exists $time required] || ![dict exists $source $transition]} {
        continue
      }
      set wire [expr {[dict get $time arrival] - [dict get $source $transition arrival]}]
      set required [expr {[dict get $time required] - $wire}]
      if {$tightest eq ""} {
        set tightest $required
      } else {
        set tightest [expr {$side eq "max" ? min($tightest, $required) : max($tightest, $required)}]
      }
    }
  }
  return $tightest
}

set status [catch {
  if {$mode ne "func"} {
    error "the port budgets hold in the func mode only"
  }
  source scripts/targets/flat_design.tcl
  source scripts/reports/paths.tcl
  sta::set_thread_count $threads
  load_flat_design $mode $corner 0 note {slow typical fast}

  # COPY MEANS
  sta::find_requireds
  set means [dict map {inst seconds} [copy_means $corner] {sta::time_sta_ui $seconds}]

  # PORT BUDGETS
  set ok 1
  set worst_pins {}
  if {$corner eq "typical"} {
    note "\nport budgets are judged at the slow and fast corners only"
  } else {
    set period [get_property [get_clocks clk] period]
    set sdc constraints/bremen_rx_$mode.sdc
    set setup_uncertainty [sta::time_sta_ui [clock_uncertainty $sdc setup clk]]
    set hold_uncertainty [sta::time_sta_ui [clock_uncertainty $sdc hold clk]]
    set rows {}
    set untimed_lines {}
    set untimed_count 0
    set unread_pins {}
    set least ""
    foreach group_budget $partition_budgets {
      lassign $group_budget name direction patterns latest earliest
      if {![string is double -strict $latest] || ![string is double -strict $earliest]} {
        error "$budgets_file: $name has no budget in ps: $latest $earliest"
      }
      set pins [boundary_pins $direction $patterns]
      foreach check {setup hold} {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set worst ""
        set untimed {}
        foreach pin $pins {
          set inst [get_full_name [$pin instance]]
          set mean [dict get $means $inst]
          if {$direction eq "input"} {
            set time [input_arrival $pin $side]
          } else {
            set time [output_required $pin $side]
          }
          set unread [expr {[get_property $pin lib_pin_name] in $unread_partition_inputs}]
          if {$unread && $time ne ""} {
            error "[get_full_name $pin] is listed as unread in $budgets_file, but a checked path crosses it"
          } elseif {$unread} {
            lappend unread_pins [get_full_name $pin]
            continue
          }
          if {$time eq ""} {
            lappend untimed [get_full_name $pin]
            continue
          }
          if {$direction eq "input"} {
            set share [expr {$time - $mean}]
          } elseif {$check eq "setup"} {
            set share [expr {$period - $setup_uncertainty + $mean - $time}]
          } else {
            set share [expr {$mean + $hold_uncertainty - $time}]
          }
          if {$worst eq "" || ($check eq "setup" ? $share > [lindex $worst 0] : $share < [lindex $worst 0])} {
            set worst [list $share $pin]
          }
        }

        set budget [expr {$check eq "setup" ? $latest : $earliest}]
        set counted [expr {[llength $pins] - [llength $untimed]}]
        if {$worst eq ""} {
          set passed 0
          lappend rows [format "%-19s %-5s %5d %7d %8s %7s %8s  %-7s  %s %s" $name $check $counted [llength $untimed] \
            - [fixed $budget] - - - FAIL]
        } else {
          lassign $worst share pin
          set margin [expr {$check eq "setup" ? $budget - $share : $share - $budget}]
          set passed [expr {$margin >= 0 && ![llength $untimed]}]
          set least [expr {$least eq "" ? $margin : min($least, $margin)}]
          lappend worst_pins $name $check $side $pin
          lappend rows [format "%-19s %-5s %5d %7d %8s %7s %8s  %-7s  %-24s %s" $name $check $counted \
            [llength $untimed] [fixed $share] [fixed $budget] [fixed $margin] [get_full_name [$pin instance]] \
            [get_property $pin lib_pin_name] [expr {$passed ? "PASS" : "FAIL"}]]
        }
        if {[llength $untimed]} {
          incr untimed_count [llength $untimed]
          lappend untimed_lines "  $name $check: [join $untimed { }]"
        }
      }
    }

    note "\nPORT BUDGETS"
    note "The top's share of each port group in ps, against the mean clock arrival at the registers of the copy\
      whose pin it is. An input's setup share is its latest arrival at the pin less the mean, and its hold share\
      its earliest arrival less the mean. An output's setup share is the period less [fixed $setup_uncertainty] ps\
      of setup uncertainty, plus the mean, less the pin's setup required time. Its hold share is the mean plus\
      [fixed $hold_uncertainty] ps of hold uncertainty less the pin's hold required time. Both uncertainties thus\
      cancel, since the partition's SDC applies its own. An output's required times keep the common clock path\
      credit of its flat paths, which an input's arrival lacks. A pin's times are read at the copy's own leaf pin on its\
      net, the earliest load for an input and the driver for an output, so the whole boundary wire counts to the\
      top. Only launches of clk count. The worst pin has the largest setup share or the smallest hold share over\
      the four copies, pins counts the pins measured and untimed those that no checked path crosses. The margin\
      is the budget less the setup share, or the hold share less the budget, and a group with an untimed pin\
      fails."
    note [format "%-19s %-5s %5s %7s %8s %7s %8s  %-7s  %-24s %s" group check pins untimed share budget margin \
      copy "worst pin" verdict]
    foreach row $rows {
      note $row
    }
    if {[llength $unread_pins]} {
      note "unread by design and not judged: [join [lsort -unique $unread_pins] { }]"
    }
    if {[llength $untimed_lines]} {
      note "pins that no checked path crosses:"
      foreach line $untimed_lines {
        note $line
      }
    }
    set value [expr {$least eq "" ? "none" : [fixed $least]}]
    set ok [expr {[record $budget_key $value ">=0" [expr {$least ne "" && $least >= 0}]] && $ok}]
    set ok [expr {[record $untimed_key $untimed_count "==0" [expr {$untimed_count == 0}]] && $ok}]
  }

  # INSERTION IN CONTEXT
  # The clock pin's arrival is read at the copy's earliest leaf pin on clk.
  # In run 22 that is within 0.3 ps of the top's own arrival at the
  # partition's clock pin, while the tap buffer's output is 2.5 ps earlier.
  set insertion_dir [expr {[info exists ::env(PARTITION_INSERTION_DIR)] ? $::env(PARTITION_INSERTION_DIR) : "$flat_build/rx_port"}]
  set insertion_file $insertion_dir/rx_port_$corner.insertion
  if {![file exists $insertion_file]} {
    error "no file $insertion_file"
  }
  set handle [open $insertion_file]
  set abstract [string trim [read $handle]]
  close $handle
  if {![string is double -strict $abstract]} {
    error "$insertion_file holds no single number: [string range $abstract 0 80]"
  }

  note "\nINSERTION IN CONTEXT"
  note "The partition's mean clock insertion in ps: each copy's mean arrival at its registers less the arrival at\
    its clock pin, both midway between early and late, against [fixed $abstract] ps from $insertion_file"
  note [format "%-8s %8s %9s %10s %9s %11s" copy mean "clock pin" insertion abstract difference]
  set largest 0.0
  foreach inst $flat_partitions {
    set arrival ""
    foreach load [leaf_pins [[[get_pins $inst/clk] term] net] input] {
      set times [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise 1]
      if {[dict exists $times clk $corner]} {
        set time [sta::time_sta_ui [dict get $times clk $corner]]
        set arrival [expr {$arrival eq "" ? $time : min($arrival, $time)}]
      }
    }
    if {$arrival eq ""} {
      error "clk reaches no leaf pin behind $inst/clk"
    }
    set mean [dict get $means $inst]
    set insertion [expr {$mean - $arrival}]
    set difference [expr {$insertion - $abstract}]
    set largest [expr {max($largest, abs($difference))}]
    note [format "%-8s %8.1f %9.1f %10.1f %9.1f %+11.1f" $inst $mean $arrival $insertion $abstract $difference]
  }
  set ok [expr {[record $insertion_key [fixed $largest] "<=3" [expr {$largest <= 3.0}]] && $ok}]

  # WORST PATHS
  # Each group's worst pin as sta reports its worst path, for reading by hand.
  foreach {name check side pin} $worst_pins {
    set handle [open $excerpt a]
    puts $handle "\n$name $check, [get_full_name $pin]"
    close $handle
    report_checks -path_delay $side -through $pin -format full -fields {input_pins hierarchical_pins} -digits 1 >> $excerpt
  }

  if {!$ok} {
    error "a budget or the insertion is missed"
  }
} message]

finish_records "flat budgets" $status $message $keys
