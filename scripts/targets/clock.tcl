source flow/common.tcl

# The specification's clock limits, in ps.
set insertion_limit 595.0
set skew_limit 100.0
set tap_limit 20.0

set database $::env(DATABASE)
set out_dir [expr {[info exists ::env(TARGETS_DIR)] ? $::env(TARGETS_DIR) : "build/targets/$level"}]
set keys {clock_insertion_ps clock_skew_ps}
if {$level eq "bremen_rx"} {
  lappend keys clock_tap_spread_ps
}

foreach key $keys {
  file delete $out_dir/$key.txt
}

source scripts/targets/records.tcl

# Arrivals are midway between the early and the late arrival of the active
# edge, in ps, one value a corner.
proc arrival_at {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk]} {
    error "clk does not reach [get_full_name $pin]"
  }
  return [dict map {corner seconds} [dict get $times clk] {sta::time_sta_ui $seconds}]
}

proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set status [catch {
  puts "$level: $database"
  if {![file exists $database]} {
    error "no database at $database"
  }

  # LIBRARIES
  # The partition's own timing views stand for its copies at the top.
  if {![info exists ::env(PARTITION_VIEWS)]} {
    set ::env(PARTITION_VIEWS) build/rx_port
  }
  read_libraries
  read_db $database
  set block [ord::get_db_block]
  if {[$block getName] ne $top} {
    error "$database holds [$block getName], not $top"
  }

  # PARASITICS
  # A routed database needs its extracted SPEF, one a corner or one for both.
  # Before routing, the flow's own placement estimate stands in.
  set clock_net [[$block findBTerm clk] getNet]
  set routed [expr {[$clock_net getWire] ne "NULL"}]
  set stem [file rootname $database]
  array set spef {}
  foreach corner {slow fast} {
    set name SPEF_[string toupper $corner]
    if {[info exists ::env($name)]} {
      set spef($corner) $::env($name)
    } elseif {[file exists ${stem}_$corner.spef]} {
      set spef($corner) ${stem}_$corner.spef
    } elseif {[file exists $stem.spef]} {
      set spef($corner) $stem.spef
    }
  }
  if {$routed && [array size spef] != 2} {
    error "$database is routed, but no SPEF lies beside it for both corners"
  }
  proc load_parasitics {} {
    global spef
    if {[array size spef]} {
      foreach corner {slow fast} {
        if {![file exists $spef($corner)]} {
          error "no SPEF at $spef($corner)"
        }
        read_spef -corner $corner $spef($corner)
      }
    } else {
      set_parasitics_model
      estimate_parasitics -placement
    }
  }
  load_parasitics
  set ::clock_tree_built 1
  if {[info exists clock_pin_transition]} {
    file mkdir $out_dir
    set ::env(SDC_FILE) [write_context_sdc $::env(SDC_FILE) $out_dir/clock_context.sdc]
  }
  read_constraints
  load_parasitics
  set_propagated_clock [all_clocks]
  if {[array size spef]} {
    puts "parasitics: slow $spef(slow), fast $spef(fast)"
  } else {
    puts "parasitics: placement estimate, the database is not routed"
  }

  # FLOPS
  # Every register on clk but the clock gates and the macros. The SRAMs are
  # clocked early on purpose and are listed apart.
  set flops {}
  set srams {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
      lappend srams $pin
    } elseif {![string match ICG* $master] && $master ne "rx_port"} {
      lappend flops $pin
    }
  }
  if {![llength $flops]} {
    error "no flops on clk"
  }
  # A full search first, since the path walk below does not start one.
  worst_slack -max
  worst_slack -min
  array set arrivals {}
  set other 0
  foreach pin $flops {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set times {}
    if {$edge ne ""} {
      set times [::clock_arrival::at_vertex $vertex $edge]
    }
    if {![dict exists $times clk]} {
      incr other
      continue
    }
    dict for {corner seconds} [dict get $times clk] {
      lappend arrivals($corner) [sta::time_sta_ui $seconds]
    }
  }
  foreach corner {slow fast} {
    if {![info exists arrivals($corner)]} {
      error "clk reaches no flop at the $corner corner"
    }
  }
  puts "registers on other clocks or without an active edge, left out: $other"
  set port_arrival [arrival_at [sta::get_port_pin [get_ports clk]]]

  # PARTITION
  # Insertion counts from the clk port, so the partition's figures can be
  # added to its tap's arrival at the top.
  set worst_insertion 0.0
  set worst_skew 0.0
  set lines {}
  foreach corner {slow fast} {
    lassign [spread $arrivals($corner)] least most
    set mean [expr {[tcl::mathop::+ {*}$arrivals($corner)] / [llength $arrivals($corner)]}]
    set port [dict get $port_arrival $corner]
    lappend lines [format "%s flops %d port %.1f min %.1f mean %.1f max %.1f ps" $corner \
      [llength $arrivals($corner)] $port [expr {$least - $port}] [expr {$mean - $port}] [expr {$most - $port}]]
    puts [format "%s: %d flops, arrival min %.1f mean %.1f max %.1f ps, skew %.1f ps (port %.1f ps)" \
      $corner [llength $arrivals($corner)] $least $mean $most [expr {$most - $least}] $port]
    foreach pin $srams {
      puts [format "%s: SRAM %s at %.1f ps" $corner [get_full_name $pin] [dict get [arrival_at $pin] $corner]]
    }
    set insertion($corner) [list $least $most]
  }

  # TOP
  # The partition's flops lie behind each tap, so the cluster's insertion and
  # skew take in each tap plus the partition's own insertion from its run.
  # Both are judged on the whole cluster.
  if {$level eq "bremen_rx"} {
    set tree_file [expr {[info exists ::env(PARTITION_CLOCK)] ? $::env(PARTITION_CLOCK) : "build/targets/rx_port/clock_tree.rpt"}]
    if {![file exists $tree_file]} {
      error "no clock figures of rx_port at $tree_file; run the partition's clock script first"
    }
    array set inside {}
    set handle [open $tree_file]
    foreach line [split [read $handle] \n] {
      if {[regexp {^(slow|fast) flops \d+ port \S+ min (\S+) mean \S+ max (\S+) ps$} $line -> corner least most]} {
        set inside($corner) [list $least $most]
      } elseif {[string trim $line] ne ""} {
        error "unread line in $tree_file: $line"
      }
    }
    close $handle

    set taps {}
    foreach inst [get_cells -filter "ref_name == rx_port"] {
      lappend taps [get_full_name $inst]
    }
    set taps [lsort $taps]
    if {[llength $taps] != 4} {
      error "[llength $taps] instances of rx_port, the plan has 4"
    }
    set worst_spread 0.0
    puts "tap spread, ps: the arrival at each tap, the partition's own insertion from its run, and their sum"
    puts [format "  %-6s %-8s %8s %11s %11s %10s %10s" corner tap tap "inside min" "inside max" "flops min" "flops max"]
    foreach corner {slow fast} {
      if {![info exists inside($corner)]} {
        error "$tree_file has no $corner corner"
      }
      lassign $inside($corner) inside_least inside_most
      lassign $insertion($corner) least most
      set tap_arrivals {}
      foreach name $taps {
        set tap [dict get [arrival_at [get_pins $name/clk]] $corner]
        lappend tap_arrivals $tap
        set least [expr {min($least, $tap + $inside_least)}]
        set most [expr {max($most, $tap + $inside_most)}]
        puts [format "  %-6s %-8s %8.1f %11.1f %11.1f %10.1f %10.1f" $corner $name $tap $inside_least $inside_most \
          [expr {$tap + $inside_least}] [expr {$tap + $inside_most}]]
      }
      lassign [spread $tap_arrivals] first last
      set worst_spread [expr {max($worst_spread, $last - $first)}]
      puts [format "  %-6s spread %.1f" $corner [expr {$last - $first}]]
      puts [format "%s: cluster, top flops and partitions, min %.1f max %.1f skew %.1f ps" $corner $least $most \
        [expr {$most - $least}]]
      set insertion($corner) [list $least $most]
    }
  }

  foreach corner {slow fast} {
    lassign $insertion($corner) least most
    set worst_insertion [expr {max($worst_insertion, $most)}]
    set worst_skew [expr {max($worst_skew, $most - $least)}]
  }
  if {$level eq "rx_port"} {
    file mkdir $out_dir
    set handle [open $out_dir/clock_tree.rpt w]
    puts $handle [join $lines \n]
    close $handle
  }

  set ok [record clock_insertion_ps [format %.1f $worst_insertion] "<=[format %g $insertion_limit]" \
    [expr {$worst_insertion <= $insertion_limit}]]
  set ok [expr {[record clock_skew_ps [format %.1f $worst_skew] "<=[format %g $skew_limit]" \
    [expr {$worst_skew <= $skew_limit}]] && $ok}]
  if {$level eq "bremen_rx"} {
    set ok [expr {[record clock_tap_spread_ps [format %.1f $worst_spread] "<=[format %g $tap_limit]" \
      [expr {$worst_spread <= $tap_limit}]] && $ok}]
  }
  if {!$ok} {
    error "a clock target is missed"
  }
} message]

finish_records clock $status $message $keys
