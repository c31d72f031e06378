source flow/common.tcl

# ECO ON THE ROUTED DATABASE
# The routed database is timed on its own extracted parasitics at both
# corners. Slew, capacitance, setup or hold misses left there are repaired
# in place: only new and resized cells move, and every net but the supplies
# is routed again from its guides.
# A second round in a session of its own repairs what the first left, on
# the first round's extraction, and routes the same nets again. Rerouting
# only the nets that it touched left 250 spacing violations on M1 and M2
# that the router did not mend (run 11).
# With nothing to repair the database passes through unchanged.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set input $build_dir/6_route
  set input_spef $build_dir/6_route.spef
} else {
  set input $build_dir/6_[expr {$round - 1}]_eco
  set input_spef $input.spef
  if {![file exists $input_spef]} {
    set input_spef $build_dir/6_route.spef
  }
}
set output $build_dir/6_${round}_eco
set prefix [expr {$round == 1 ? "eco" : "eco$round"}]
file delete -force $output.spef

read_libraries budget
read_db $input.odb
set_parasitics_model

# Placement estimates stand under the extracted parasitics, so that a net
# which the repair splits or moves is estimated again. Without them the
# repair kept the old extraction on split nets, and the extracted result
# missed hold on three scan paths by up to 8.4 ps (run 11).
estimate_parasitics -placement
set block [ord::get_db_block]

# The routing stage's own SPEF stands for the database as routed. Nothing is
# extracted in this session before the database is written, because
# extraction drops the router's patches, which the detailed router then
# finds missing everywhere.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_parasitics $input_spef
set ::clock_tree_built 1
read_constraints
read_parasitics $input_spef

# Slew, capacitance and fanout misses, counted from the checker's own report.
proc electrical_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::teeStringEnd]
  return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

# A level may add steps of its own (eco_script): the script defines
# eco_needed, a count of what it would change, and eco_apply, which changes
# it and returns a line for the summary.
if {[info exists eco_script]} {
  source $eco_script
}

# A level may ask for more hold slack than zero on the extraction
# (eco_hold_floor), and repair hold in the ECO to a margin of its own
# (eco_hold_margin) that allows for what the reroute takes.
if {![info exists eco_hold_floor]} {
  set eco_hold_floor 0
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}

# A partition's outputs below the hold that the budget table asks of it
# (output_hold_floor) are repaired again, by delay cells ahead of their
# drivers.
if {[info exists output_hold_cells]} {
  source flow/top/geometry.tcl
  source flow/output_hold.tcl
}
proc outputs_short_of_hold {floor} {
  set short 0
  foreach port [get_ports -filter "direction == output"] {
    set hold [port_slack $port min]
    if {$hold ne "" && $hold < $floor} {
      incr short
    }
  }
  return $short
}

proc violations {} {
  set counts [dict create electrical [electrical_violations]]
  if {[info exists ::eco_script]} {
    dict set counts own [eco_needed]
  }
  if {[info exists ::output_hold_floor]} {
    dict set counts output_hold [outputs_short_of_hold $::output_hold_floor]
  }
  foreach corner {slow fast} {
    dict set counts setup_$corner [expr {[worst_slack -max -scene $corner] < 0}]
    dict set counts hold_$corner [expr {[worst_slack -min -scene $corner] < $::eco_hold_floor}]
  }
  return $counts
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

set lines [summary before]
set found [violations]
set total 0
dict for {key count} $found {
  incr total $count
}

if {$total} {
  # The cells as routed: name, master and location.
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  set_level_routing_layers
  global_route -start_incremental
  if {[info exists eco_script]} {
    lappend lines [eco_apply]
  }
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin 5 -verbose
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
  if {[info exists output_hold_cells]} {
    lappend lines "eco: [repair_output_hold [output_margin $eco_hold_margin] extraction] delay cells ahead of output drivers"
  }
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  set_dont_use [get_lib_cells */HB*xp67_ASAP7*]

  # Only new and resized cells move in legalization.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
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

  # Nets that touch a new, resized or moved cell are counted. The detailed
  # router then routes every signal net again from its guides: rerouting the
  # touched nets alone left 437 spacing violations between untouched wires
  # that the router could not mend (ECO of the partition, first attempt).
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq \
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
  # Clock nets are routed again too. With their wires kept, the router left
  # an H-tree net of the top open beside 41 spacing misses, which stopped
  # the next round (run 12, DRT-0206).
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  lappend lines [format "eco: %d cells new or resized, %d nets touched, every signal and clock net routed again" \
    [llength $changed] [dict size $touched]]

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

} else {
  lappend lines "eco: nothing to repair"
}
check_antennas -report_file $reports_dir/${prefix}_antennas.txt
write_db $output.odb

if {$total} {
  extract_routed_parasitics $output.spef
  read_parasitics $output.spef
  lappend lines {*}[summary after]
}
set handle [open $reports_dir/${prefix}_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
