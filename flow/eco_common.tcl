# ECO COMMON
# Reading the extraction at both corners, counting the electrical misses,
# the summary lines, the legalization of the changes and their routing, for
# the spot round. The two full rounds in flow/eco.tcl still hold their own
# copies of these steps: moving them here changes that script, which reruns
# both full rounds at both levels, and is left to the next rebuild from
# routing.

# The routing stage's own SPEF stands for the database as routed. Nothing is
# extracted in this session before the database is written, because
# extraction drops the router's patches, which the detailed router then
# finds missing everywhere.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Slew, capacitance and fanout misses, counted from the checker's own report.
proc electrical_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::teeStringEnd]
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

proc summary {label} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s %s setup %.1f ps hold %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  lappend lines [format "%s slew, capacitance and fanout violations %d" $label [electrical_violations]]
  return $lines
}

# The cells as placed: name to master and location.
proc cells_as_placed {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Only new and resized cells move in legalization; returns them.
proc legalize_changes {before} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# The signal nets that touch a new, resized or moved cell, by name.
proc touched_nets {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# ROUTING AN ECO
# Global routing ends its incremental run and the detailed router routes
# what has no wires, within a level's bound of passes (droute_end_iter).
# Returns the lines for the summary.
proc route_eco {prefix} {
  global block reports_dir droute_end_iter
  set lines {}
  # A level may bound the router's passes (droute_end_iter).
  set route_limit [expr {[info exists droute_end_iter] ? [list -droute_end_iter $droute_end_iter] : {}}]
  # Overflow left by the incremental global route goes on to the detailed
  # router rather than stopping the round: at the top, the first round's 85
  # slew buffers and 8 hold buffers stopped it with GRT-0232 (run 15), beside
  # the south capture flops where global routing is nearly full.
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports_dir/${prefix}_congestion.rpt
  # The router can stop on a pin without an access point (DRT-1231) beside
  # a new cell. That pin's net loses any wire left and the router runs again,
  # a few times at most.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports_dir/${prefix}_drc.rpt -verbose 1 {*}$route_limit} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error "eco: detailed routing failed: $message"
    }
    # The database keeps the escapes in the names; the message may not.
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin without access"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend lines "eco: [$net getName] routed again, its pin $pin had no access point"
  }
  lappend lines "eco: [detailed_route_num_drvs] violations after detailed routing"
  # Violations left at the router's bound: the nets that the report names
  # lose their wires and are routed again among the others, once. At the
  # top, a short between one net and u_port2's obstruction beside its
  # xbar_valid pin stayed through the last pass in run 15's routing and run
  # 16's second round. Such a pass costs about a whole detailed route: on
  # run 16's database at four threads, its first pass alone took 19 minutes
  # and found 275 violations (stopped there, not judged). With no violation
  # left this changes nothing.
  for {set pass 1} {$pass <= 1 && [detailed_route_num_drvs] > 0} {incr pass} {
    set handle [open $reports_dir/${prefix}_drc.rpt]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name from the router's report"
      }
      if {![$net isSpecial]} {
        dict set nets $name $net
      }
    }
    if {![dict size $nets]} {
      break
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $reports_dir/${prefix}_drc.rpt -verbose 1 {*}$route_limit
    lappend lines "eco: [dict size $nets] nets in violations routed again, [detailed_route_num_drvs] violations"
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  return $lines
}
