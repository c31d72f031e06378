source flow/common.tcl
source flow/eco_common.tcl
source flow/top/geometry.tcl
source flow/top/clock_leaves.tcl

# CLOCK SPOT ROUND
# Not part of the build: no stage runs this script. It was written as the
# top's last ECO step, run on the spot round's result in the same stage
# (wired so at 490cc3d and 4c2255d), and was stopped in its trial on run
# 30: it fed g_station[0].u_south.rst_n_reg from clknet_leaf_91_clk_regs,
# whose arrival lay 6.9 ps from its own, but the detailed router then
# passed over the whole die at about 10 minutes a pass, with 268 violations
# after its first pass and 263 after its second, where the ECO rounds before
# it had ended with none. Why the router met violations away from the two
# clock nets was not found. The ECO rounds' far register step has since
# taken over its task, on each round's full reroute (flow/top/eco_steps.tcl,
# far registers behind leaf delay buffers). Run by hand on a top built
# through its spot round: LEVEL=bremen_rx BUILD_DIR=build/bremen_rx
# THREADS=N SDC_FILE=constraints/bremen_rx_func.sdc openroad -no_init -exit
# flow/top/clock_spot.tcl
# When it was written, the far register steps of the clock tree stage and
# of the ECO rounds read the tool's leaf nets (clknet_leaf_*) only. The clock tree stage's early
# register step gives the registers of one buffer a BUFx4 delay buffer of
# their own, whose net is no leaf: in run 30 the one behind
# clknet_leaf_92_clk_regs clocked g_station[0].u_south.rst_n_reg 86 um
# north of it and its other five loads up to 52 um south, and sign-off read
# 77.3 ps of slew at that register's clock pin at the typical corner, against
# the clock slew limit of 60 ps (run 30's sign-off, the only pin over it of
# 3,036). Its five other loads read 76 to 79 ps at the slow corner, where
# no register of another net read over 67 ps (probe on run 30's spot round).
# This round finds every net that clocks a flop at over clock_spot_slew at
# the slow corner, and feeds each of its flops further than clock_leaf_reach
# from its buffer as the far register step does: from a leaf of the same
# clock within clock_refeed_reach whose arrival lies within
# clock_refeed_error of its own, or else through a buffer halfway. Clock
# gates are left alone. Only the nets that it touches are routed again.
# With no such flop the spot round's database and SPEF stand unchanged.
set clock_spot_slew 72.0
set input $build_dir/6_3_eco
set prefix eco3_clock

# The clock of a net, as in the leaf names (clknet_leaf_N_CLOCK): a leaf's
# own, or, for a net that no leaf name gives, that of the first tree net
# named so above it through buffers.
proc net_clock {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[regexp {^clknet_(?:leaf_)?[\d_]+_(.+)$} [$net getName] -> clock]} {
      return $clock
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [port_load_kind [[$driver getInst] getMaster]] ne "buffer"} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Replaces the leaf-only search of flow/top/clock_leaves.tcl for this round:
# each flop further than the reach from its clock net's driver, on a net
# that clocks some flop at over clock_spot_slew at the slow corner, as
# {iterm clock driver}.
proc far_clock_registers {} {
  global clock_leaf_reach clock_spot_slew
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  set found {}
  dict for {name iterms} $nets {
    set worst 0.0
    foreach iterm $iterms {
      set slew [get_property [get_pins [sta_name $iterm]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $clock_spot_slew} {
      continue
    }
    set net [[lindex $iterms 0] getNet]
    set driver [[$net getFirstOutput] getInst]
    set clock [net_clock $net]
    foreach iterm $iterms {
      if {[inst_distance [$iterm getInst] $driver] <= $clock_leaf_reach} {
        continue
      }
      if {$clock eq ""} {
        error "clock spot: no tree net above $name names its clock"
      }
      lappend found [list $iterm $clock $driver]
    }
  }
  return $found
}

read_libraries budget
read_db $input.odb
set_parasitics_model
estimate_parasitics -placement
set block [ord::get_db_block]
read_parasitics $input.spef
set ::clock_tree_built 1
read_constraints
read_parasitics $input.spef
sta::worst_slack_cmd max

set far [far_clock_registers]
set lines {}
if {![llength $far]} {
  lappend lines "eco3_clock: no flop further than $clock_leaf_reach um from its clock buffer on a net over $clock_spot_slew ps"
} else {
  foreach entry $far {
    lassign $entry iterm clock driver
    lappend lines [format "eco3_clock: %s %.1f um from %s, slew %.1f ps at the slow corner" [sta_name $iterm] \
      [inst_distance [$iterm getInst] $driver] [$driver getName] \
      [get_property [get_pins [sta_name $iterm]] slew_max]]
  }
  lappend lines {*}[summary before]
  set before [cells_as_placed]
  set_level_routing_layers
  global_route -start_incremental
  # A flop fed from another leaf neither moves nor changes, so the nets that
  # it leaves and joins are added to the touched ones by hand: kept, their
  # wires still reached the old net's pin (268 violations after the first
  # pass of the detailed router, trial on run 30).
  set moved_nets {}
  foreach entry $far {
    set net [[lindex $entry 0] getNet]
    dict set moved_nets [$net getName] $net
  }
  lassign [refeed_far_registers] fed buffered
  foreach entry $far {
    set net [[lindex $entry 0] getNet]
    dict set moved_nets [$net getName] $net
  }
  set changed [legalize_changes $before]
  set touched [dict merge [touched_nets $before] $moved_nets]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend lines [format "eco3_clock: %d fed from a nearer leaf, %d through a buffer halfway; %d cells new or moved, %d nets routed again: %s" \
    $fed $buffered [llength $changed] [dict size $touched] [join [lsort [dict keys $touched]] " "]]
  lappend lines {*}[route_eco $prefix]
  check_antennas -report_file $reports_dir/${prefix}_antennas.txt
  write_db $input.odb
  extract_routed_parasitics $input.spef
  read_parasitics $input.spef
  lappend lines {*}[summary after]
}
set handle [open $reports_dir/${prefix}_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
