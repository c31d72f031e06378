source flow/common.tcl

set part $::env(TAP_PART)
set database $::env(DATABASE)
set out_dir $::env(REPORTS_DIR)
set section $out_dir/$part.txt
set tap_limit 20.0

file mkdir $out_dir
file delete $section

proc write_section {lines} {
  global section
  set handle [open $section w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

set status [catch {
  if {![file exists $database]} {
    error "no database at $database"
  }

  # H-TREE WIRES
  # Centre-line length of each routed segment, summed by layer, and the vias
  # by their own name. The tree's nets need no timing views.
  if {$part eq "htree_wires"} {
    read_db $database
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
      if {[string match htree_* [$net getName]]} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      error "no net named htree_* in $database"
    }
    set dbu [$block getDbUnitsPerMicron]
    array set length {}
    array set vias {}
    set unrouted {}
    foreach net $nets {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
      }
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set last ""
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_VWIRE]} {
          set last ""
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
          set point [lrange [$decoder getPoint] 0 1]
          if {$last ne ""} {
            set layer [[$decoder getLayer] getName]
            set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $step : $step}]
          }
          set last $point
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          incr vias([[$decoder getTechVia] getName])
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
          incr vias([[$decoder getVia] getName])
        }
      }
    }
    if {[llength $unrouted]} {
      error "[llength $unrouted] htree_* nets have no routed wire, such as [lrange $unrouted 0 2]"
    }
    if {![array size length]} {
      error "the htree_* nets hold no wire segment"
    }

    set lines [list "H-TREE WIRES" "[llength $nets] nets named htree_*, routed length by layer in um"]
    set total 0
    foreach layer [[[ord::get_db] getTech] getLayers] {
      set name [$layer getName]
      if {[info exists length($name)]} {
        lappend lines [format "  %-6s %9.1f" $name [expr {$length($name) / double($dbu)}]]
        set total [expr {$total + $length($name)}]
      }
    }
    lappend lines [format "  %-6s %9.1f" total [expr {$total / double($dbu)}]]
    lappend lines "vias"
    foreach via [lsort -dictionary [array names vias]] {
      lappend lines [format "  %-24s %6d" $via $vias($via)]
    }
    write_section $lines
  } else {
    # LIBRARIES
    # One corner a session, since clock latencies of one corner are disturbed
    # by another loaded beside it. The SRAM's typical view serves every corner.
    set corner $part
    array set corner_library {slow SS typical TT fast FF}
    if {![info exists corner_library($corner)]} {
      error "TAP_PART is slow, typical, fast or htree_wires, not $corner"
    }
    set partition_views $::env(PARTITION_VIEWS)
    set insertion_file $partition_views/rx_port_$corner.insertion
    if {![file exists $insertion_file]} {
      error "no partition insertion at $insertion_file"
    }
    set insertion [string trim [read [open $insertion_file]]]
    if {![string is double -strict $insertion]} {
      error "$insertion_file holds '$insertion', not a time in ps"
    }
    set views [concat [liberty_files $corner_library($corner) $vt_logic] $macro_liberty \
      [list $partition_views/rx_port_$corner.lib]]
    source $platform/liberty_suppressions.tcl
    define_corners $corner
    foreach view $views {
      if {![file exists $view]} {
        error "no timing view at $view"
      }
      read_liberty $view
    }

    # DESIGN
    set spef [file rootname $database].spef
    if {![file exists $spef]} {
      error "no SPEF beside $database"
    }
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    read_constraints
    read_spef $spef
    set_propagated_clock [all_clocks]

    # TAPS
    set taps [lsort [lmap inst [get_cells -filter "ref_name == rx_port"] {get_full_name $inst}]]
    if {[llength $taps] != 4} {
      error "[llength $taps] instances of rx_port, the plan has 4"
    }
    sta::worst_slack_cmd max
    set arrivals {}
    set lines [list "CORNER [string toupper $corner]" \
      [format "  %-8s %8s %10s" tap arrival "with insertion"]]
    foreach tap $taps {
      set vertex [lindex [[get_pins $tap/clk] vertices] 0]
      set times [::clock_arrival::at_vertex $vertex rise 1]
      if {![dict exists $times clk $corner]} {
        error "clk does not reach $tap/clk at the $corner corner"
      }
      set arrival [sta::time_sta_ui [dict get $times clk $corner]]
      lappend arrivals $arrival
      lappend lines [format "  %-8s %8.1f %10.1f" $tap $arrival [expr {$arrival + $insertion}]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set ok [expr {$spread <= $tap_limit}]
    lappend lines [format "  tap spread %.1f ps, limit %g ps, %s" $spread $tap_limit [expr {$ok ? "PASS" : "FAIL"}]]

    # SPINE
    # The spine's flops are balanced against the partitions' flops, which sit
    # their own mean insertion behind the taps.
    set spine [mean_clock_arrival clk]
    if {$spine == 0.0} {
      error "no propagated arrival at the spine's flops"
    }
    set tap_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$tap_mean + $insertion}]
    lappend lines [format "  spine flops' mean %.1f ps, taps' mean %.1f + partition insertion %.1f = %.1f ps,\
      spine %+.1f ps" $spine $tap_mean $insertion $target [expr {$spine - $target}]]
    write_section $lines
    if {!$ok} {
      error "the taps spread by more than $tap_limit ps"
    }
  }
} message]

if {$status} {
  puts "tap spread: $message"
  exit 1
}
exit 0
