# OUTPUT HOLD
# Sourced by the clock tree, routing and ECO stages of a level that sets
# output_hold_cells, ahead of their own hold repair, which otherwise spent
# 2,800 rounds on the outputs that it cannot mend (trial of the 10 ps margin).
# repair_timing -hold leaves a partition's outputs short: it puts its delay
# between the output's driver and the pin, where the driver was sized for the
# top's 24 fF, and stopped at -21.1 ps on xbar_data[79] with the budgets that
# ask the partition for the hold of the crossbar data (trial on run 23's
# placement). Here each output short of the hold margin at the fast corner
# gets delay cells ahead of its driver, one a round, the cell chosen by the
# shortfall from the fast corner's delays of the HB cells. An output whose
# setup slack could not take the cell at the slow corner keeps its miss, and
# the stage reports it. The library's slow delays are 1.77 times the fast
# ones, and the late and early derates of 1.05 and 0.95 bring that to 2.0.

# {cell fast_delay_ps} from the shortest, the delay at a light load.
if {![info exists output_hold_cells]} {
  error "output_hold: no output_hold_cells"
}
set output_hold_rounds 6
set output_hold_setup_factor 2.0

# The level's output margin (output_hold_margin) where it asks more than the
# stage's own hold margin.
proc output_margin {margin} {
  if {[info exists ::output_hold_margin]} {
    return [expr {max($margin, $::output_hold_margin)}]
  }
  return $margin
}

proc port_slack {port kind} {
  set path [find_timing_paths -to $port -path_delay $kind -group_path_count 1]
  if {![llength $path]} {
    return ""
  }
  return [get_property [lindex $path 0] slack]
}

# The single-input buffer or inverter that drives the port, or "".
proc port_driver {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

# Each round times the outputs on the parasitics that the stage names
# (placement or global_routing), or, in the ECO, on the extraction that the
# stage read, with the new nets estimated.
proc repair_output_hold {margin estimate} {
  global output_hold_cells output_hold_rounds output_hold_setup_factor
  set block [ord::get_db_block]
  set inserted 0
  set left {}
  for {set round 1} {$round <= $output_hold_rounds} {incr round} {
    if {$estimate ne "extraction"} {
      estimate_parasitics -$estimate
    }
    set edits {}
    set left {}
    foreach port [get_ports -filter "direction == output"] {
      set name [get_full_name $port]
      set hold [port_slack $port min]
      if {$hold eq "" || $hold >= $margin} {
        continue
      }
      set shortfall [expr {$margin - $hold}]
      set choice [lindex $output_hold_cells 0]
      foreach pair $output_hold_cells {
        if {[lindex $pair 1] <= $shortfall} {
          set choice $pair
        }
      }
      lassign $choice cell delay
      set setup [port_slack $port max]
      set bterm [$block findBTerm $name]
      set driver [port_driver $bterm]
      if {$driver eq "" || ($setup ne "" && $setup - $output_hold_setup_factor * $delay < 0)} {
        lappend left [format "%s hold %.1f ps setup %s ps" $name $hold $setup]
        continue
      }
      lappend edits [list $driver $cell]
    }
    if {![llength $edits]} {
      break
    }
    foreach edit $edits {
      lassign $edit driver cell
      set input [$driver findITerm A]
      set location [$driver getLocation]
      set name [free_name output_hold]
      insert_buffer -buffer_cell $cell \
        -net [get_nets [[$input getNet] getName]] \
        -load_pins [get_pins [$driver getName]/A] \
        -location [lmap value $location {expr {$value / double([$block getDbUnitsPerMicron])}}] \
        -buffer_name $name -net_name [string map {output_hold_ output_hold_net_} $name]
      incr inserted
    }
    puts "output_hold: round $round, [llength $edits] delay cells ahead of output drivers"
  }
  if {$estimate ne "extraction"} {
    estimate_parasitics -$estimate
  }
  set left {}
  foreach port [get_ports -filter "direction == output"] {
    set hold [port_slack $port min]
    if {$hold ne "" && $hold < 0} {
      lappend left [format "%s %.1f ps" [get_full_name $port] $hold]
    }
  }
  puts "output_hold: $inserted delay cells, [llength $left] outputs still missing hold: [lrange $left 0 9]"
  return $inserted
}
