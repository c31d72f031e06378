# THE TOP'S OWN ECO STEPS
# Sourced by the ECO stage at the top (eco_script). Placement buffers the
# ports and the nets of ports under case analysis, and the clock tree's
# clustering keeps registers near their leaves, so these steps find work
# only where a later repair undid that.
source flow/top/geometry.tcl
source flow/top/port_buffers.tcl
source flow/top/clock_leaves.tcl
source flow/top/settings.tcl

proc eco_needed {} {
  return [expr {[llength [top_ports_to_buffer]] + [llength [far_clock_registers]]
    + [llength [port_registers_off_mean]] + [llength [lindex [clock_gate_delays [counted_registers]] 0]]
    + [dict size [budget_capture_needs]]}]
}

# Inserts the buffers and returns a line for the summary. The port
# registers' new leaves are chosen on the extraction before any edit, and
# they move last, after every insert_buffer of the round.
proc eco_apply {} {
  global clock_shift_groups clock_shift_mean
  set clock_shift_groups {}
  set clock_shift_mean {slow 0.0 fast 0.0}
  set registers [counted_registers]
  set gate_delays [clock_gate_delays $registers]
  predict_clock_gate_delays $gate_delays $registers
  set tree_feed [register_tree_feed $registers]
  set port_moves [port_register_feeds]
  set capture_moves [budget_capture_feeds [lmap move $port_moves {
    expr {[lindex $move 2] eq "" ? [continue] : [sta_name [lindex $move 0]]}}]]
  set gate_line [apply_clock_gate_delays $gate_delays]
  lassign [buffer_top_ports] count local
  lassign [refeed_far_registers] fed buffered
  set lifted [repair_with_held_ports_free -slew_margin $::slew_margin -cap_margin $::slew_margin]
  set line "eco: $count port buffers, $local buffers beside far gates of a port, $fed far registers fed from a nearer clock leaf, $buffered driven by a buffer halfway, repair_design on the nets of $lifted ports under case analysis"
  if {[info exists ::cluster_hold_inputs]} {
    append line "\n" [repair_input_hold $::eco_hold_margin]
  }
  append line "\n" $gate_line
  append line "\n" [move_port_registers $port_moves]
  append line "\n" [move_registers $capture_moves "registers capturing partition outputs fed from a later leaf"]
  append line "\n" [apply_register_tree_feed $tree_feed]
  set clock_shift_groups {}
  set clock_shift_mean {slow 0.0 fast 0.0}
  return $line
}

# REGISTER TREE FEED
# The tool's tree hangs its register tree, the free tree of the spine's
# flops, on a chain of its own delay buffers (delaybuf_*), whose length it
# chooses on the placement estimate so that those flops meet the registers
# behind the clock gates. Routed, the register tree ran later against the
# gated trees than estimated: in run 29's route the leaves of the register
# tree came 6 to 59 ps after the spine's mean at the slow corner, most of
# them 20 to 35 ps later against it than the clock tree stage's estimate,
# and the north gates' registers 31 ps before to 3 ps after the mean, where
# the estimate had put them 10 ps before to 22 ps after it (probe on run
# 29's route and clock tree stage). After the first round had fed 45 port
# registers from nearer leaves, 23 were left over the port skew limit of
# 44.4 ps, on leaves whose neighbours were late too (run 29's first ECO
# round). No leaf move mends a branch that is late as a whole.
# Each round therefore measures every port register that the mean counts
# on the extraction, and may feed the register tree's root from a net
# further up the chain, whose buffers below it are then removed. The
# prediction: the tree's registers move by the difference of the two nets'
# arrivals, and the mean by that times the tree's share of the registers
# that the mean counts. The feed that puts the port registers nearest the
# mean at both corners is taken where it gains register_tree_gain ps over
# the present one, and the port register step of the round then reads the
# predicted offsets. The root moves last, after every other edit of the
# round. On run 29's route this chose the chain's net two buffers up
# (-50.2 ps at the slow corner, -31.0 at the fast), and predicted every
# port register within 32.0 ps of the mean, where the worst was 64.4 ps
# (dry run). That made the register tree's first register the top's
# earliest: in run 30 the cluster's skew, from it to the partitions' latest
# flop, was 105.9 ps against 100, and the crossbar control registers on the
# tree missed their setup budget by 13.9 ps. No feed is therefore taken that
# would put the tree's first register before the first of the registers off
# it, with the shifts of the round's clock gate delays. With those delays
# the first round on run 29's route fed the net one buffer up (-25.1/-15.5
# ps), the three nets further up barred, and left every port register
# within 35.2 ps of the mean (run 31).
set register_tree_gain 4.0


proc arrival_at_net {net corner} {
  return [clock_arrival_at [sta_name [$net getFirstOutput]] $corner]
}

# The root of the register tree, the first cell up from one of its leaves
# whose input net the tool's delay chain drives, and the chain's nets from
# that input upward, nearest first.
proc register_tree_chain {} {
  set leaf ""
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clknet_leaf_\d+_clk_regs$} [$net getName]]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    error "eco: no leaf of the register tree (clknet_leaf_*_clk_regs)"
  }
  set inst [[$leaf getFirstOutput] getInst]
  while {1} {
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: the register tree reaches the clock port without a delay chain"
    }
    if {[string match delaybuf_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
  }
  set chain [list $input]
  set stage [$driver getInst]
  while {[string match delaybuf_* [$stage getName]]} {
    set net [[$stage findITerm A] getNet]
    lappend chain $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set stage [$driver getInst]
  }
  return [list $inst $chain]
}

# PREDICTED SHIFTS
# A round chooses its clock edits on the extraction before any edit, and
# the steps after each choice read every register's offset from the mean as
# measured, plus the shift that the edits chosen before predict for its
# clock net, less the mean's predicted shift. Each edit enters the nets that
# it moves with their shift at each corner; the mean moves by that shift
# times the share of the registers that it counts on those nets.
set clock_shift_groups {}
set clock_shift_mean {slow 0.0 fast 0.0}

# The registers that the mean counts, each as {pin net slow fast}: its clock
# pin, its clock net's name and its arrivals in ps.
proc counted_registers {} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk] name pins means
  set found {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "eco: the mean counts [sta::get_full_name $pin], which is no instance pin"
    }
    set net [$iterm getNet]
    lappend found [list [sta_name $iterm] [expr {$net eq "NULL" ? "" : [$net getName]}] \
      [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
  }
  if {![llength $found]} {
    error "eco: the mean counts no register"
  }
  return $found
}

# Enters the clock nets (a dict by name) that an edit moves by shifts
# ({slow S fast F}, ps), and returns the share of the counted registers on
# them.
proc predict_shift {nets shifts registers} {
  global clock_shift_groups clock_shift_mean
  set inside 0
  foreach register $registers {
    if {[dict exists $nets [lindex $register 1]]} {
      incr inside
    }
  }
  set share [expr {double($inside) / [llength $registers]}]
  lappend clock_shift_groups [list $nets $shifts]
  foreach corner {slow fast} {
    dict set clock_shift_mean $corner [expr {[dict get $clock_shift_mean $corner]
      + $share * [dict get $shifts $corner]}]
  }
  return $share
}

# The predicted change of the offset from the mean, in ps, of a register on
# the clock net of that name.
proc predicted_shift {net_name corner} {
  global clock_shift_groups clock_shift_mean
  set shift [expr {-[dict get $clock_shift_mean $corner]}]
  foreach group $clock_shift_groups {
    lassign $group nets shifts
    if {[dict exists $nets $net_name]} {
      set shift [expr {$shift + [dict get $shifts $corner]}]
    }
  }
  return $shift
}

# The names of the clock nets below a cell's output pin, through every cell
# but the flops.
proc clock_cone_nets {inst {output Y}} {
  set nets {}
  set queue [list [[$inst findITerm $output] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [regexp {^(DFF|SDF|DLL)} [[$load getMaster] getName]]
          || [[$load getMaster] isBlock]} {
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Chooses the feed and returns {root feed line}; the feed is "" where the
# present one stays. registers is counted_registers' list, read before any
# edit of the round.
proc register_tree_feed {registers} {
  global register_tree_gain clock_shift_mean
  lassign [register_tree_chain] root chain
  set nets [clock_cone_nets $root]
  set inside 0
  set members {}
  foreach register $registers {
    dict set members [lindex $register 0] 1
    if {[dict exists $nets [lindex $register 1]]} {
      incr inside
    }
  }
  if {!$inside} {
    error "eco: the mean counts [llength $registers] registers, none of them on the register tree"
  }
  set share [expr {double($inside) / [llength $registers]}]
  foreach corner {slow fast} {
    set mean($corner) [mean_clock_arrival clk $corner]
  }
  set ports {}
  foreach iterm [port_register_iterms 0] {
    set pin [sta_name $iterm]
    if {![dict exists $members $pin]} {
      continue
    }
    set net [[$iterm getNet] getName]
    set offsets {}
    foreach corner {slow fast} {
      lappend offsets [expr {[clock_arrival_at $pin $corner] - $mean($corner) + [predicted_shift $net $corner]}]
    }
    lappend ports [list [dict exists $nets $net] {*}$offsets]
  }
  # The earliest register on the tree and off it, with the shifts of the
  # edits chosen before.
  foreach corner {slow fast} index {2 3} {
    set first(tree,$corner) {}
    set first(other,$corner) {}
    foreach register $registers {
      set net [lindex $register 1]
      set time [expr {[lindex $register $index] + [predicted_shift $net $corner] + [dict get $clock_shift_mean $corner]}]
      set side [expr {[dict exists $nets $net] ? "tree" : "other"}]
      if {$first($side,$corner) eq "" || $time < $first($side,$corner)} {
        set first($side,$corner) $time
      }
    }
  }
  set present [lindex $chain 0]
  set choices {}
  set barred 0
  foreach candidate $chain {
    set worst 0.0
    set shift {}
    set early 0
    foreach corner {slow fast} index {1 2} {
      set step [expr {[arrival_at_net $candidate $corner] - [arrival_at_net $present $corner]}]
      dict set shift $corner $step
      foreach register $ports {
        set offset [expr {[lindex $register $index] + ([lindex $register 0] ? $step : 0.0) - $share * $step}]
        set worst [expr {max($worst, abs($offset))}]
      }
      if {$first(other,$corner) ne "" && $first(tree,$corner) + $step < $first(other,$corner)} {
        set early 1
      }
    }
    if {$candidate ne $present && $early} {
      incr barred
      continue
    }
    lappend choices [list $candidate $shift $worst]
  }
  set best [lindex [lsort -real -index 2 $choices] 0]
  set now [lindex $choices 0 2]
  lassign $best candidate shift worst
  set line [format "eco: register tree root %s on %s, %d port registers at most %.1f ps from the mean; %d of %d registers counted by the mean on the tree; first register on the tree %.1f/%.1f ps, off it %.1f/%.1f ps; %d feeds further up barred as earlier" \
    [$root getName] [$present getName] [llength $ports] $now $inside [llength $registers] \
    $first(tree,slow) $first(tree,fast) $first(other,slow) $first(other,fast) $barred]
  if {$candidate eq $present || $now - $worst < $register_tree_gain} {
    return [list $root "" "$line; the feed stays"]
  }
  predict_shift $nets $shift $registers
  append line [format "; fed from %s, predicted %.1f ps (tree %+.1f/%+.1f ps)" \
    [$candidate getName] $worst [dict get $shift slow] [dict get $shift fast]]
  return [list $root $candidate $line]
}

# Moves the root, and removes the chain's buffers that are then left
# without a load.
proc apply_register_tree_feed {choice} {
  lassign $choice root feed line
  if {$feed eq ""} {
    return $line
  }
  set input [$root findITerm A]
  set net [$input getNet]
  $input disconnect
  $input connect $feed
  set removed 0
  while {$net ne $feed} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        error "eco: [$net getName] still has loads once the register tree's root moved"
      }
    }
    set driver [[$net getFirstOutput] getInst]
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return "$line, $removed chain buffers removed"
}

# LATE CLOCK GATES
# The clock tree stage hangs the spine's clock gates and its register tree
# on a delay chain that puts the spine's mean at the taps' mean arrival
# plus the partitions' mean insertion, on the placement estimate. Routed,
# the gated trees came early against that target and the register tree
# late: on run 29's route, at the slow corner, the target was 476.6 ps, the
# register tree clocked its registers at 448.1 to 515.6 ps (mean 487.9),
# the first stage gates of the north stations 0 and 3 theirs at 420.6 to
# 426.2 ps, and every other gate's registers came at 434.4 to 454.4 ps
# (probe on run 29's route). Those first stages' crossbar data registers
# capture the partitions' outputs: run 30's crossbar data setup budget
# missed by 30.7 ps there, and the cluster's skew, from the top's earliest
# register to the partitions' latest, was 105.9 ps against 100.
# Each round therefore measures the mean arrival at each gate's registers
# that the mean counts, and puts up to gate_delay_limit buffers
# (gate_delay_cell) ahead of the gate's clock pin, as many as bring that
# mean nearest the target at both corners by the cell's estimated delay
# (gate_delay_estimate: the libraries' tables at 20 to 40 ps of input slew
# and 3 fF of load; in run 31's first round one BUFx4 moved a gate's
# registers 21.1 to 25.8 ps at the slow corner and 12.4 to 15.2 ps at the
# fast). The gate and its tree stay as they are. The count is
# bounded by the setup slack of the paths that the gate's registers launch,
# less gate_setup_margin, over the slow corner's estimate, and by the hold
# slack of the paths that they and the gate's enable capture, less
# gate_hold_margin, over the fast corner's, where hold binds. On run 29's
# route the first round put two buffers at the north gates of stations 0
# and 3, one at the other north gates and at the south lanes of stations 2
# and 3, and one at two of the eight south lanes of stations 0 and 1, whose
# other lanes' hold (9.4 to 27.6 ps) allowed none: 16 buffers at 14 gates,
# a predicted shift of the mean of +22.0/+13.9 ps (run 31).
set gate_delay_cell BUFx4_ASAP7_75t_L
set gate_delay_estimate {slow 30.0 fast 19.0}
set gate_delay_limit 2
set gate_setup_margin 20.0
set gate_hold_margin 10.0

# The cluster's target at one corner, in ps: the taps' mean arrival plus the
# partitions' mean insertion from their run.
proc cluster_target {corner} {
  global build_dir
  set taps {}
  foreach inst [insts_of_master rx_port] {
    lappend taps [clock_arrival_at [$inst getName]/clk $corner]
  }
  if {![llength $taps]} {
    error "eco: no partition clock pins"
  }
  set file [file dirname $build_dir]/rx_port/rx_port_$corner.insertion
  set handle [open $file]
  set insertion [string trim [read $handle]]
  close $handle
  if {![string is double -strict $insertion]} {
    error "eco: no insertion in $file"
  }
  return [expr {[tcl::mathop::+ {*}$taps] / [llength $taps] + $insertion}]
}

proc worst_path_slack {kind args} {
  set paths [find_timing_paths {*}$args -path_delay $kind -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# The gates to delay, each as {gate count nets}, and a line for each gate
# measured, as {choices lines}. registers is counted_registers' list.
proc clock_gate_delays {registers} {
  global gate_delay_estimate gate_delay_limit gate_setup_margin gate_hold_margin
  set block [ord::get_db_block]
  foreach corner {slow fast} {
    set target($corner) [cluster_target $corner]
    set cell($corner) [dict get $gate_delay_estimate $corner]
  }
  set by_net {}
  foreach register $registers {
    dict lappend by_net [lindex $register 1] [lrange $register 2 3]
  }
  set choices {}
  set lines {}
  foreach gate [insts_of_master ICG*] {
    if {[[$gate findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set nets [clock_cone_nets $gate GCLK]
    set arrivals {}
    set clock_pins {}
    # Pins are looked up one by one: a list of escaped names given to
    # get_pins is escaped again.
    set data_pins [get_pins [$gate getName]/ENA]
    foreach name [dict keys $nets] {
      if {[dict exists $by_net $name]} {
        lappend arrivals {*}[dict get $by_net $name]
      }
      foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
          lappend clock_pins [get_pins [sta_name $iterm]]
          if {[$inst findITerm D] ne "NULL"} {
            lappend data_pins [get_pins [$inst getName]/D]
          }
        }
      }
    }
    if {![llength $arrivals]} {
      continue
    }
    foreach corner {slow fast} index {0 1} {
      set values [lmap arrival $arrivals {lindex $arrival $index}]
      set gap($corner) [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target($corner)}]
    }
    set count 0
    set best [expr {max(abs($gap(slow)), abs($gap(fast)))}]
    for {set n 1} {$n <= $gate_delay_limit} {incr n} {
      set error [expr {max(abs($gap(slow) + $n * $cell(slow)), abs($gap(fast) + $n * $cell(fast)))}]
      if {$error < $best} {
        set count $n
        set best $error
      }
    }
    if {!$count} {
      continue
    }
    set setup [worst_path_slack max -from $clock_pins]
    set hold [worst_path_slack min -to $data_pins]
    set bound $count
    if {$setup ne ""} {
      set bound [expr {min($bound, int(floor(($setup - $gate_setup_margin) / $cell(slow))))}]
    }
    if {$hold ne ""} {
      set bound [expr {min($bound, int(floor(($hold - $gate_hold_margin) / $cell(fast))))}]
    }
    set bound [expr {max(0, $bound)}]
    lappend lines [format "%s: %d registers %+.1f/%+.1f ps from the target, launch setup %s ps, capture hold %s ps, %d of %d buffers" \
      [$gate getName] [llength $arrivals] $gap(slow) $gap(fast) \
      [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}] \
      $bound $count]
    if {$bound} {
      lappend choices [list $gate $bound $nets]
    }
  }
  return [list $choices $lines]
}

# Enters the chosen delays into the round's prediction.
proc predict_clock_gate_delays {choice registers} {
  global gate_delay_estimate
  foreach entry [lindex $choice 0] {
    lassign $entry gate count nets
    predict_shift $nets [dict map {corner delay} $gate_delay_estimate {expr {$count * $delay}}] $registers
  }
}

# Inserts the chosen buffers beside each gate and returns the summary.
proc apply_clock_gate_delays {choice} {
  global gate_delay_cell
  lassign $choice choices lines
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  foreach entry $choices {
    lassign $entry gate count
    lassign [$gate getLocation] x y
    for {set n 0} {$n < $count} {incr n} {
      set name [free_name gate_delay]
      insert_buffer -buffer_cell $gate_delay_cell -net [get_nets [[[$gate findITerm CLK] getNet] getName]] \
        -load_pins [get_pins [$gate getName]/CLK] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name [string map {gate_delay_ gate_delay_net_} $name]
      incr inserted
    }
  }
  return [join [concat [list "eco: $inserted buffers ahead of [llength $choices] clock gates"] \
    [lmap line $lines {string cat "  " $line}]] \n]
}

# FAR REGISTERS BEHIND LEAF DELAY BUFFERS
# The far register step of flow/top/clock_leaves.tcl reads the tool's leaf
# nets alone. The clock tree stage's early register step gives the
# registers of one leaf a delay buffer of their own (clock_leaf_delay_*),
# whose net is no leaf: in run 30 the one behind clknet_leaf_92_clk_regs
# clocked g_station[0].u_south.rst_n_reg 86 um north of it, and sign-off
# read 77.3 ps of slew at that register's clock pin at the typical corner,
# against the clock slew limit of 60 ps (run 30's sign-off; the only pin
# over it of 3,036). The ECO's far register step therefore also reads the
# registers on those buffers' nets, each with the clock of the leaf that
# feeds its buffer, and feeds them again as it does a leaf's.
rename far_clock_registers leaf_far_clock_registers
proc far_clock_registers {} {
  global clock_leaf_reach
  set found [leaf_far_clock_registers]
  foreach driver [[ord::get_db_block] getInsts] {
    if {![string match clock_leaf_delay_* [$driver getName]]} {
      continue
    }
    # The step may chain such buffers; the clock is the leaf's above them.
    set input [[$driver findITerm A] getNet]
    while {$input ne "NULL" && ![regexp {^clknet_leaf_\d+_(.+)$} [$input getName] -> clock]} {
      set above [$input getFirstOutput]
      if {$above eq "NULL" || ![string match clock_leaf_delay_* [[$above getInst] getName]]} {
        set input NULL
        break
      }
      set input [[[$above getInst] findITerm A] getNet]
    }
    if {$input eq "NULL"} {
      error "eco: [$driver getName] hangs on no clock leaf"
    }
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [port_load_kind [$inst getMaster]] ne "register"} {
        continue
      }
      if {[inst_distance $inst $driver] > $clock_leaf_reach} {
        lappend found [list $iterm $clock $driver]
      }
    }
  }
  return $found
}

# PORT REGISTERS OFF THE MEAN
# The port skew limit (44.4 ps) holds every register that meets a port
# through logic within that much of the mean clock arrival at every corner.
# The clock tree stage chooses its trees on the placement estimate, which
# read the spine's free tree up to 18 ps early once routed: in run 28's
# route, six credit_return_reg of stations 0 and 2, behind the leaf
# clknet_leaf_1 at the end of a branch whose nets extracted at twice their
# estimated capacitance, came 45.8 to 48.5 ps after the mean at the slow
# corner and up to 44.4 at the fast, where the estimate had put every port
# register within 41 ps (run 28, routed, before its ECO). The ECO therefore
# measures the port registers on the extraction, and feeds each one further
# than port_skew_guard from the mean at the slow or the fast corner from
# the leaf of the free tree, within clock_leaf_reach, whose output arrival
# plus the register's own wire from its present leaf puts it nearest the
# mean at both corners, where that lies within port_skew_target. Leaves
# 40 to 55 um from those registers predicted +9 to +19 ps (probe on run
# 28's route). The guard leaves 10 ps under the limit for the reroute and
# the longer wire to the new leaf, and the target 16 ps. A target of 24 ps
# left xbar0_vc[0]_reg at +43.3 ps, whose best leaf predicted +27.1, and
# the first round's reroute took it to +43.5 (run 28's first ECO round).
# No leaf takes more than port_skew_leaf_loads of them, latest first, since
# each lengthens its wire and delays its other registers: with no bound,
# 16 of 26 went to one leaf (dry run on run 28's route).
set port_skew_guard 34.0
set port_skew_target 28.0
set port_skew_leaf_loads 3

# Registers whose data pin a port reaches through logic, or whose output
# reaches a port so, on the clock leaves of the tool's trees (clknet_leaf_*),
# or on any clock net with leaves_only 0. Clock ports start no search, nor
# ports that the SDC holds by case analysis, whose nets reach every scan
# flop's enable.
proc port_register_iterms {{leaves_only 1}} {
  set block [ord::get_db_block]
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_nets [get_full_name $source] 1
    }
  }
  foreach {name value} [held_ports] {
    dict set clock_nets $name 1
  }
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [dict exists $clock_nets [$bterm getName]]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set insts {}
      foreach iterm [$net getITerms] {
        if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
          lappend insts [$iterm getInst]
        }
      }
      foreach inst $insts {
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set kind [port_load_kind [$inst getMaster]]
        if {$kind eq "block"} {
          continue
        }
        if {$kind eq "register"} {
          set clock_iterm [$inst findITerm CLK]
          if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"
              && (!$leaves_only || [regexp {^clknet_leaf_\d+_} [[$clock_iterm getNet] getName]])} {
            dict set found [$inst getName] $clock_iterm
          }
          continue
        }
        foreach iterm [$inst getITerms] {
          set next [$iterm getNet]
          if {$next eq "NULL" || [$next isSpecial]} {
            continue
          }
          if {$input ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            lappend queue $next
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc clock_arrival_at {pin_name corner} {
  set pin [get_pins $pin_name]
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach key [dict keys $times] {
    if {[dict exists $times $key $corner]} {
      return [sta::time_sta_ui [dict get $times $key $corner]]
    }
  }
  error "eco: no clock arrival at $pin_name for the $corner corner"
}

# Each port register further than the guard from the mean, as
# {iterm slow_offset fast_offset}.
proc port_registers_off_mean {} {
  global port_skew_guard
  sta::worst_slack_cmd max
  set mean(slow) [mean_clock_arrival clk slow]
  set mean(fast) [mean_clock_arrival clk fast]
  set off {}
  foreach iterm [port_register_iterms] {
    set offsets {}
    foreach corner {slow fast} {
      lappend offsets [expr {[clock_arrival_at [sta_name $iterm] $corner] - $mean($corner)
        + [predicted_shift [[$iterm getNet] getName] $corner]}]
    }
    if {max(abs([lindex $offsets 0]), abs([lindex $offsets 1])) > $port_skew_guard} {
      lappend off [list $iterm {*}$offsets]
    }
  }
  return $off
}

# The new leaf of each port register off the mean, as {iterm net line}.
proc port_register_feeds {} {
  global clock_leaf_reach port_skew_target port_skew_leaf_loads
  set off [port_registers_off_mean]
  if {![llength $off]} {
    return {}
  }
  set mean(slow) [mean_clock_arrival clk slow]
  set mean(fast) [mean_clock_arrival clk fast]
  set leaves [clock_leaves]
  set moves {}
  set added {}
  set latest_first [lsort -decreasing -command {apply {{a b} {
    set x [expr {max(abs([lindex $a 1]), abs([lindex $a 2]))}]
    set y [expr {max(abs([lindex $b 1]), abs([lindex $b 2]))}]
    expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}
  }}} $off]
  foreach entry $latest_first {
    lassign $entry iterm slow fast
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> clock
    set wire {}
    foreach corner {slow fast} {
      dict set wire $corner [expr {[clock_arrival_at [sta_name $iterm] $corner]
        - [clock_arrival_at [$driver getName]/Y $corner]}]
    }
    set best ""
    set best_error [expr {max(abs($slow), abs($fast))}]
    foreach pair [dict get $leaves $clock] {
      lassign $pair candidate candidate_driver
      if {$candidate eq $net || [inst_distance [$iterm getInst] $candidate_driver] > $clock_leaf_reach
          || ([dict exists $added [$candidate getName]] && [dict get $added [$candidate getName]] >= $port_skew_leaf_loads)} {
        continue
      }
      set predicted {}
      foreach corner {slow fast} {
        lappend predicted [expr {[clock_arrival_at [$candidate_driver getName]/Y $corner]
          + [dict get $wire $corner] - $mean($corner) + [predicted_shift [$candidate getName] $corner]}]
      }
      set error [expr {max(abs([lindex $predicted 0]), abs([lindex $predicted 1]))}]
      if {$error < $best_error} {
        set best [list $candidate $predicted]
        set best_error $error
      }
    }
    if {$best ne "" && $best_error <= $port_skew_target} {
      lassign $best candidate predicted
      dict incr added [$candidate getName]
      lappend moves [list $iterm $net $candidate [format "%s %+.1f/%+.1f ps from %s to %s, predicted %+.1f/%+.1f ps" \
        [sta_name $iterm] $slow $fast [$net getName] [$candidate getName] {*}$predicted]]
    } else {
      lappend moves [list $iterm $net "" [format "%s %+.1f/%+.1f ps left on %s, the best leaf within reach %.1f ps" \
        [sta_name $iterm] $slow $fast [$net getName] $best_error]]
    }
  }
  return $moves
}

# Moves the registers chosen, unless an earlier step of the round moved one.
proc move_port_registers {moves} {
  return [move_registers $moves "port registers fed from a leaf nearer the mean"]
}

proc move_registers {moves what} {
  set moved 0
  set lines {}
  foreach move $moves {
    lassign $move iterm from to line
    if {$to ne "" && $iterm ne "" && [$iterm getNet] eq $from} {
      $iterm disconnect
      $iterm connect $to
      incr moved
    }
    lappend lines "  $line"
  }
  set left [expr {[llength $moves] - $moved}]
  return [join [concat [list "eco: $moved $what, $left left"] $lines] \n]
}

# CAPTURE REGISTERS OF THE PARTITIONS' OUTPUTS
# The budget table (constraints/rx_port_budgets.tcl; the physical plan,
# Partition budgets) gives the top's side of each group of partition
# outputs a share of the cycle: the period less the setup uncertainty, plus
# the copy's mean clock arrival, less the pin's setup required time. The
# crossbar control bits feed the top's credit counters in the same cycle,
# through two repeaters on the wire from the copy and the counter's adder.
# In run 31 the registers that capture them sat on register tree leaves at
# 443 to 446 ps at the slow corner, 55 ps before the mean of u_port1's
# registers, and the group's share was 617.6 ps against 610 (flat budget
# check; 616.0 ps on the top's own extraction, with the copy's mean taken
# as its clock pin's arrival plus the partitions' mean insertion). Leaves
# 25 to 50 um away arrived up to 43 ps later (probe on run 31's final
# database). Each round therefore reads the share on the top's extraction
# at the slow corner, path by path, for every output pin with a setup
# budget, and feeds each register that a path over the budget less
# budget_capture_margin ends at from the leaf of its clock within
# clock_leaf_reach that clocks it at least that much later, the least late
# such leaf, with the round's predicted shifts. The leaf's shift is bounded
# by the setup slack of the paths that the register launches, less
# gate_setup_margin, at the slow corner, and by the hold slack of the paths
# that it captures, less gate_hold_margin, at the fast corner; a register
# that the mean counts is moved only within port_skew_target of the mean.
# No leaf takes more than budget_leaf_loads of them. The registers move
# last, with the port registers.
source constraints/rx_port_budgets.tcl
set budget_capture_margin 10.0
set budget_leaf_loads 4

# The partitions' mean insertion at one corner, in ps, from their run.
proc partition_insertion_ps {corner} {
  global build_dir
  set file [file dirname $build_dir]/rx_port/rx_port_$corner.insertion
  set handle [open $file]
  set insertion [string trim [read $handle]]
  close $handle
  if {![string is double -strict $insertion]} {
    error "eco: no insertion in $file"
  }
  return $insertion
}

# The setup uncertainty of clk in the SDC that the round read, in ps.
proc setup_uncertainty_ps {} {
  set handle [open $::env(SDC_FILE)]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^\s*set_clock_uncertainty\s+-setup\s+([\d.]+)\s+\[get_clocks\s+\{?([^\]\}]*)} $line -> value clocks]
        && "clk" in $clocks} {
      return $value
    }
  }
  error "eco: $::env(SDC_FILE) sets no setup uncertainty on clk"
}

# The top's share of a path through an output pin, in ps: the period less
# the uncertainty, plus the copy's mean, less the pin's required time on the
# path (its arrival there plus the path's slack).
proc path_share {path pin_name period uncertainty mean} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} {
      set arrival [get_property $point arrival]
      return [expr {$period - $uncertainty + $mean - $arrival - [get_property $path slack]}]
    }
  }
  error "eco: a path through $pin_name does not list it"
}

# The registers that a path over its group's budget less the margin ends
# at, as a dict by instance name of {iterm need line}: need is how much
# later, in ps at the slow corner, the register's clock must come, after
# the shifts that the round predicts. An end other than a register's data
# pin has no clock pin in the entry, and is listed and left.
proc budget_capture_needs {} {
  global partition_budgets budget_capture_margin
  set period [get_property [get_clocks clk] period]
  set uncertainty [setup_uncertainty_ps]
  set insertion [partition_insertion_ps slow]
  set earliest 0.0
  foreach group $::clock_shift_groups {
    set earliest [expr {$earliest + min(0.0, [dict get [lindex $group 1] slow])}]
  }
  set needs {}
  foreach copy [insts_of_master rx_port] {
    set name [$copy getName]
    set mean [expr {[clock_arrival_at $name/clk slow] + $insertion}]
    foreach group $partition_budgets {
      lassign $group group_name direction patterns latest
      if {$direction ne "output"} {
        continue
      }
      set limit [expr {$latest - $budget_capture_margin}]
      foreach pattern $patterns {
        foreach pin [get_pins $name/$pattern] {
          set pin_name [get_full_name $pin]
          # The worst path through the pin screens it: its share lies
          # within the two transitions' spread of the pin's largest, and no
          # end's clock moves earlier than the round's earliest shift.
          set worst [find_timing_paths -through $pin -path_delay max -scene slow -group_path_count 1]
          if {![llength $worst]
              || [path_share [lindex $worst 0] $pin_name $period $uncertainty $mean] - $earliest <= $limit - 10.0} {
            continue
          }
          foreach path [find_timing_paths -through $pin -path_delay max -scene slow -group_path_count 1000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set endpoint [get_property $path endpoint]
            lassign [capture_end $endpoint] clock_iterm shift
            set share [path_share $path $pin_name $period $uncertainty $mean]
            set need [expr {$share - $shift - $limit}]
            if {$need <= 0} {
              continue
            }
            set key [get_full_name $endpoint]
            if {![dict exists $needs $key] || [lindex [dict get $needs $key] 1] < $need} {
              dict set needs $key [list $clock_iterm $need [format "%s share %.1f ps against %s from %s, predicted shift %+.1f ps" \
                $key $share $latest $pin_name $shift]]
            }
          }
        }
      }
    }
  }
  return $needs
}

# A path's end as {clock_iterm shift}: a register's clock pin, or "" for
# any other end, which this step leaves, and the capture clock's shift that
# the round predicts at the slow corner (a clock gate's enable moves with
# its gated clock).
proc capture_end {endpoint} {
  set iterm [sta::sta_to_db_pin $endpoint]
  if {$iterm eq "" || $iterm eq "NULL" || [$iterm getMTerm] eq "NULL"} {
    return {"" 0.0}
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "D" && [port_load_kind [$inst getMaster]] eq "register"} {
    set clock_iterm [$inst findITerm CLK]
    return [list $clock_iterm [absolute_shift [[$clock_iterm getNet] getName] slow]]
  }
  if {[string match ICG* $master] && [$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    return [list "" [absolute_shift [[[$inst findITerm GCLK] getNet] getName] slow]]
  }
  return {"" 0.0}
}

# The absolute shift that the round predicts for a clock net, in ps.
proc absolute_shift {net_name corner} {
  global clock_shift_mean
  return [expr {[predicted_shift $net_name $corner] + [dict get $clock_shift_mean $corner]}]
}

# The new leaf of each register that budget_capture_needs lists, as
# {iterm net leaf line}; taken lists the clock pins that an earlier step of
# the round moves.
proc budget_capture_feeds {taken} {
  global clock_leaf_reach budget_leaf_loads gate_setup_margin gate_hold_margin port_skew_target
  set needs [budget_capture_needs]
  if {![dict size $needs]} {
    return {}
  }
  set counted {}
  foreach register [counted_registers] {
    dict set counted [lindex $register 0] 1
  }
  foreach corner {slow fast} {
    set mean($corner) [mean_clock_arrival clk $corner]
  }
  set leaves [clock_leaves]
  set added {}
  set moves {}
  dict for {name need} $needs {
    lassign $need iterm shortfall line
    if {$iterm eq ""} {
      lappend moves [list "" "" "" [format "%s, %.1f ps short: no register's data pin, left" $line $shortfall]]
      continue
    }
    set pin [sta_name $iterm]
    set net [$iterm getNet]
    if {$pin in $taken} {
      lappend moves [list $iterm $net "" "$line: moved by the port register step"]
      continue
    }
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> clock]} {
      lappend moves [list $iterm $net "" "$line: on [$net getName], no leaf"]
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set inst [$iterm getInst]
    set setup [worst_path_slack max -from [get_pins $pin] -scene slow]
    set hold [worst_path_slack min -to [get_pins [$inst getName]/D] -scene fast]
    foreach corner {slow fast} {
      set own($corner) [expr {[clock_arrival_at $pin $corner] + [absolute_shift [$net getName] $corner]}]
      set wire($corner) [expr {[clock_arrival_at $pin $corner] - [clock_arrival_at [$driver getName]/Y $corner]}]
    }
    set best ""
    foreach pair [dict get $leaves $clock] {
      lassign $pair candidate candidate_driver
      if {$candidate eq $net || [inst_distance $inst $candidate_driver] > $clock_leaf_reach
          || ([dict exists $added [$candidate getName]] && [dict get $added [$candidate getName]] >= $budget_leaf_loads)} {
        continue
      }
      foreach corner {slow fast} {
        set shift($corner) [expr {[clock_arrival_at [$candidate_driver getName]/Y $corner] + $wire($corner)
          + [absolute_shift [$candidate getName] $corner] - $own($corner)}]
      }
      if {$shift(slow) < $shortfall
          || ($setup ne "" && $setup - $shift(slow) < $gate_setup_margin)
          || ($hold ne "" && $hold - $shift(fast) < $gate_hold_margin)} {
        continue
      }
      if {[dict exists $counted $pin]} {
        set offset [expr {max(abs($own(slow) + $shift(slow) - $mean(slow) - [dict get $::clock_shift_mean slow]),
          abs($own(fast) + $shift(fast) - $mean(fast) - [dict get $::clock_shift_mean fast]))}]
        if {$offset > $port_skew_target} {
          continue
        }
      }
      if {$best eq "" || $shift(slow) < [lindex $best 1]} {
        set best [list $candidate $shift(slow) $shift(fast)]
      }
    }
    set bounds [format "setup %s ps, hold %s ps" [expr {$setup eq "" ? "none" : [format %.1f $setup]}] \
      [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
    if {$best eq ""} {
      lappend moves [list $iterm $net "" [format "%s, %.1f ps short, left on %s: no leaf within reach and bounds (%s)" \
        $line $shortfall [$net getName] $bounds]]
      continue
    }
    lassign $best candidate slow fast
    dict incr added [$candidate getName]
    lappend moves [list $iterm $net $candidate [format "%s, %.1f ps short, from %s to %s, predicted %+.1f/%+.1f ps (%s)" \
      $line $shortfall [$net getName] [$candidate getName] $slow $fast $bounds]]
  }
  return $moves
}

# INPUT HOLD AGAINST THE CLUSTER
# The top counts its input delays from the mean clock arrival at its own
# registers, and flat timing from the mean over the partitions' registers
# too, four fifths of the cluster's. At the fast corner the spine's flops
# arrive after the partitions' (run 25: the spine's mean 19 ps after the
# taps' plus the partitions' own insertion at the clock tree stage), so a path
# from an input to a spine register has less hold in flat timing than at the
# top alone: -0.7 ps flat on xbar2_credit[2] into its north station's
# credit_return_reg, where the top signed off +9.7 ps (run 25). The inputs in
# cluster_hold_inputs, those that end at the spine's registers, get a second
# minimum input delay from the SDC's own reference pin, earlier by the
# spine's lag behind the partitions at the fast corner, for the ECO rounds,
# which repair hold on the extraction. Sign-off, flat timing, the views and
# the hand-off read the SDC alone.
proc hold_inputs_to_cluster {} {
  global cluster_hold_inputs build_dir
  # The pin that the SDC just read chose, measured again on the same design.
  set reference [lindex [at_mean_arrival clk] end]
  set taps {}
  foreach inst [insts_of_master rx_port] {
    set pin [get_pins [$inst getName]/clk]
    get_property $pin arrival_max_rise
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend taps [sta::time_sta_ui [dict get $times clk fast]]
  }
  if {![llength $taps]} {
    error "hold_inputs_to_cluster: no partition clock pins"
  }
  set handle [open [file dirname $build_dir]/rx_port/rx_port_fast.insertion]
  set insertion [string trim [read $handle]]
  close $handle
  set partitions [expr {[tcl::mathop::+ {*}$taps] / [llength $taps] + $insertion}]
  set spine [mean_clock_arrival clk fast]
  set lag [expr {max(0.0, $spine - $partitions)}]
  set ports [get_ports $cluster_hold_inputs]
  if {![llength $ports]} {
    error "hold_inputs_to_cluster: no port matches $cluster_hold_inputs"
  }
  set_input_delay -clock clk -min -add_delay -reference_pin $reference [expr {-$lag}] $ports
  return [format "eco: %d inputs held %.1f ps earlier for hold (spine %.1f ps, partitions %.1f ps at the fast corner)" \
    [llength $ports] $lag $spine $partitions]
}

# INPUT HOLD DELAY CELLS
# The tool's hold repair makes no move on that offset: in run 26 it stopped
# at -18.7 ps on g_station[0].u_north.g_vc[2].u_counter.credit_return_reg
# (RSZ-0064, 330 iterations) although the path had 197 ps of setup to
# spare, and every ECO round then routed the whole design again. Each of
# these inputs short of the margin gets a delay cell between its pin and its
# loads, one a round, chosen by the shortfall from the HB cells' delays at
# the fast corner, as the partition's output hold step does. An input whose
# setup can't take twice the cell's delay keeps its miss.
set input_hold_cells {{HB1xp67_ASAP7_75t_L 10} {HB2xp67_ASAP7_75t_L 15} {HB3xp67_ASAP7_75t_L 21} {HB4xp67_ASAP7_75t_L 28}}
set input_hold_rounds 4

proc input_slack {port kind} {
  set path [find_timing_paths -from $port -path_delay $kind -group_path_count 1]
  if {![llength $path]} {
    return ""
  }
  return [get_property [lindex $path 0] slack]
}

proc repair_input_hold {margin} {
  global cluster_hold_inputs input_hold_cells input_hold_rounds
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set left {}
  for {set round 1} {$round <= $input_hold_rounds} {incr round} {
    set edits {}
    set left {}
    foreach port [get_ports $cluster_hold_inputs] {
      set hold [input_slack $port min]
      if {$hold eq "" || $hold >= $margin} {
        continue
      }
      set choice [lindex $input_hold_cells 0]
      foreach pair $input_hold_cells {
        if {[lindex $pair 1] <= $margin - $hold} {
          set choice $pair
        }
      }
      set setup [input_slack $port max]
      if {$setup ne "" && $setup < 2.0 * [lindex $choice 1]} {
        lappend left [format "%s hold %.1f ps setup %.1f ps" [get_full_name $port] $hold $setup]
        continue
      }
      lappend edits [list [get_full_name $port] [lindex $choice 0]]
    }
    foreach edit $edits {
      lassign $edit name cell
      set net [[$block findBTerm $name] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [sta_name $iterm]
        }
      }
      lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
      set buffer [free_name input_hold]
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [get_pins $loads] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer -net_name [string map {input_hold_ input_hold_net_} $buffer]
      incr inserted
    }
    if {![llength $edits]} {
      break
    }
  }
  return [format "eco: %d delay cells on the inputs held for the cluster, %d left short: %s" \
    $inserted [llength $left] [lrange $left 0 4]]
}

if {[info exists cluster_hold_inputs]} {
  puts [hold_inputs_to_cluster]
}
