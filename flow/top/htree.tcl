# H-TREE
# The top's clock tree, sourced by the clock tree stage in place of the stock
# tree. It is built from the floorplan, as the plan's Clocking section gives
# it: from the clock pin at the south edge north along the middle of the spine
# to a centre in the channel between the partition pairs, then out to both
# spine edges and north and south along them to one tap buffer beside each
# partition's clock pin. Mirrored placement of the east pair makes the four
# paths equal by construction. The spine's own flops and clock gates get the
# stock tree, fed from the root through a chain of delay buffers that brings
# their mean arrival to the partitions' tap arrival plus the partitions' own
# mean insertion, so that partition port registers and spine flops see the
# same arrival.
source flow/top/geometry.tcl
source flow/top/settings.tcl
source flow/top/clock_leaves.tcl

set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells of the tree. The trunk and arms are driven by the largest buffer; the
# delay chain uses a small one, so that its steps are fine.
set htree_buffer BUFx12_ASAP7_75t_L
set htree_tap_buffer BUFx8_ASAP7_75t_L
set htree_delay_buffer BUFx4_ASAP7_75t_L
# Repeaters along the trunk and the arms stand at most this far apart (um).
set htree_repeater_distance 70.0
if {![info exists htree_delay_limit]} {set htree_delay_limit 40}

# PARTITION INSERTION
# Each partition's flow writes the mean insertion of its flops beside its
# timing view of the corner, measured on the extracted routed partition.
proc partition_insertion {corner} {
  global port_dir
  set file $port_dir/rx_port_$corner.insertion
  if {![file exists $file]} {
    error "htree: no partition insertion for the $corner corner at $file"
  }
  set handle [open $file]
  set value [string trim [read $handle]]
  close $handle
  if {![string is double -strict $value]} {
    error "htree: $file holds '$value', not a time in ps"
  }
  return $value
}

# The mean of early and late arrival at one pin, in ps.
proc pin_arrival {pin corner} {
  get_property [get_pins $pin] arrival_max_rise
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# One buffer centred on a point given in um; returns its output net.
proc htree_buffer {name master x y input} {
  global db
  set width [[$db findMaster $master] getWidth]
  set inst [add_buffer $name $master [expr {[um $x] - $width / 2}] [um $y] $input]
  return [[$inst findITerm Y] getNet]
}

# A run of repeaters from (x0 y0) to (x1 y1), the last one at the far end.
# Returns the net of the last.
proc htree_run {name x0 y0 x1 y1 input} {
  global htree_buffer htree_repeater_distance
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $htree_repeater_distance)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $i / double($count)}]
    set net [htree_buffer ${name}_$i $htree_buffer $x $y $net]
  }
  return $net
}

# GEOMETRY
# Partition outline and taps from the placed copies.
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [insts_of_master rx_port]]
if {[llength $partitions] != 4} {
  error "htree: [llength $partitions] partitions, expected 4"
}
set port_master [$db findMaster rx_port]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set spine_west $port_width
set spine_east [expr {$port_width + $spine_width}]
set centre_x [expr {($spine_west + $spine_east) / 2.0}]
set centre_y [expr {$port_height + $channel_height / 2.0}]
# Tap buffers and the arms stand this far inside the spine from its edges.
set arm_inset [expr {$partition_halo + 1.5}]

set tap_pins {}
foreach partition $partitions {
  set found {}
  foreach iterm [$partition getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    error "htree: [$partition getName] has [llength $found] pins on $clock_port"
  }
  lappend tap_pins [lindex $found 0]
}

# SPINE TREE
# The partition clock pins leave the clock net, and the stock tree is built
# for the spine's flops and clock gates and for the APB clock.
foreach iterm $tap_pins {
  $iterm disconnect
}

# SPARE FLOPS
# The spare flops leave the clock net too, and are hung on the register tree
# once it stands. As sinks of the spine's tree they pulled its clusters
# apart: in the spare-cell trial its slow skew rose from 52.6 to 78.6 ps and
# the hold buffers from 6.69 to 7.17% of the cell area, and with their clock
# pins taken off on the same placement the tree came out as run 24's.
set spare_clock_pins {}
set spare_flops {}
foreach iterm [$clock_net getITerms] {
  if {[string match spare_*_flop [[$iterm getInst] getName]]} {
    $iterm disconnect
    lappend spare_clock_pins $iterm
    lappend spare_flops [$iterm getInst]
  }
}

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# The stock tree's roots leave the clock net too; they hang on the delay
# chain below the root.
set feed_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    lappend feed_loads $iterm
  }
}
if {![llength $feed_loads]} {
  error "htree: the stock tree left no root on $clock_port"
}

# ROOT AND TRUNK
# The root stands just inside the south edge at the clock pin; the trunk runs
# north along the middle of the spine to the centre.
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set root [htree_buffer htree_root $htree_buffer $root_x $root_y $clock_net]
set centre [htree_run htree_trunk $root_x $root_y $centre_x $centre_y $root]
set centre_net $centre

# ARMS AND TAPS
# From the centre one arm goes to each spine edge, and from there one run
# north and one south to the tap buffer beside each partition clock pin.
set tap_index 0
set tap_nets {}
foreach side {west east} {
  set arm_x [expr {$side eq "west" ? $spine_west + $arm_inset : $spine_east - $arm_inset}]
  set arm [htree_run htree_arm_$side $centre_x $centre_y $arm_x $centre_y $centre]
  foreach iterm $tap_pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {($side eq "west") != ($pin_x < $centre_x)} {
      continue
    }
    set tap_y [expr {$pin_y - $row_height / 2.0 / $dbu}]
    set direction [expr {$pin_y < $centre_y ? "south" : "north"}]
    set run [htree_run htree_${side}_$direction $arm_x $centre_y $arm_x \
      [expr {$tap_y + ($pin_y < $centre_y ? 1 : -1) * $htree_repeater_distance / 2}] $arm]
    set tap [htree_buffer htree_tap_$tap_index $htree_tap_buffer $arm_x $tap_y $run]
    $iterm connect $tap
    lappend tap_nets $tap
    incr tap_index
  }
}
if {$tap_index != 4} {
  error "htree: $tap_index taps built, expected 4"
}

# The tree's own nets keep twice the signal spacing at the minimum width. The
# deck forbids every even multiple of the minimum width on M4 to M7 (M4.W.3
# and on), which a doubled width broke on M4 at the taps (run 12).
create_ndr -name htree -spacing *2 -width *1
foreach net [$block getNets] {
  if {[string match htree_* [$net getName]]} {
    assign_ndr -ndr htree -net [$net getName]
  }
}

# DELAY CHAIN
# The stock tree's roots first hang on the root's output. Buffers then go in
# just ahead of them, beside the root, until the spine's mean flop arrival
# sits closest to the taps' mean arrival plus the partitions' mean insertion
# at the slow corner.
foreach iterm $feed_loads {
  $iterm connect $root
}
# The clocks are propagated for the measurements alone; the clock tree stage
# reads the constraints once the whole tree stands.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc tap_mean {corner} {
  global tap_pins
  set total 0.0
  foreach iterm $tap_pins {
    set total [expr {$total + [pin_arrival [iterm_name $iterm] $corner]}]
  }
  return [expr {$total / [llength $tap_pins]}]
}
set target [expr {[tap_mean slow] + [partition_insertion slow]}]
set arrival [mean_clock_arrival clk slow]
set step 0.0
set last_net $root
set delays 0
for {} {$delays < $htree_delay_limit && $target - $arrival > $step / 2} {incr delays} {
  set delay_y [expr {$root_y + $row_height / double($dbu) * (1 + $delays % 4)}]
  set delay_x [expr {$root_x + 2.0 * ($delays / 4 + 1)}]
  set delay_net [htree_buffer htree_delay_$delays $htree_delay_buffer $delay_x $delay_y $last_net]
  assign_ndr -ndr htree -net [$delay_net getName]
  foreach iterm $feed_loads {
    $iterm disconnect
    $iterm connect $delay_net
  }
  set last_net $delay_net
  set previous $arrival
  estimate_parasitics -placement
  set arrival [mean_clock_arrival clk slow]
  set step [expr {$arrival - $previous}]
}
if {$delays == $htree_delay_limit} {
  error "htree: $htree_delay_limit delay buffers leave the spine [format %.1f [expr {$target - $arrival}]] ps early"
}

# LATE AND EARLY LEAVES
# The stock tree repairs its long wires after it has balanced them, and the
# repeaters land on a few branches only: a handful of leaf buffers of the
# free (ungated) tree reached their flops up to 90 ps after the mean, and a
# few 50 ps before it. Each leaf with a flop more than htree_trim ps off the
# spine's mean is fed instead from the net of the free tree, within
# htree_reach um of it, whose arrival brings that flop nearest the mean. A
# net behind a clock gate is never chosen, and the H-tree's own nets are left
# alone. Nor is a leaf's own net: fed from one, a leaf puts a second leaf
# stage into its flops' clock path, which the placement estimate reads as
# 26 ps and the routed tree gave 56 ps with a 47 ps input slew. Run 27 fed
# seven leaves so, and one port register behind them came 88.4 ps after the
# mean at the slow corner, against the port skew limit of 44.4 (run 27's
# sign-off). With leaves barred as feeds, 6 leaves were fed again on run 26's
# placement where 29 had been, and none from another leaf (trial).
set htree_trim 30.0
set htree_reach 80.0
set htree_trim_rounds 3

proc sta_pin {inst pin} {
  set name [$inst getName]
  if {[string match {*[\[\]\\]*} $name]} {
    return ""
  }
  return [get_pins $name/$pin]
}

proc pin_slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

# The buffers of the free tree, from the spine feed down to the clock gates
# and flops.
proc free_tree {feed} {
  set buffers {}
  set queue [list $feed]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend buffers $inst
        lappend queue $output
      }
    }
  }
  return $buffers
}

# Whether a net reaches a register's clock pin directly. Such a net is a
# leaf's, and a leaf fed from it puts a second leaf stage into its registers'
# clock path.
proc drives_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [port_load_kind [[$iterm getInst] getMaster]] eq "register"} {
      return 1
    }
  }
  return 0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set trimmed 0
for {set round 0} {$round < $htree_trim_rounds} {incr round} {
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk slow]
  set buffers [free_tree $last_net]
  set in_tree {}
  foreach inst $buffers {
    dict set in_tree [$inst getName] 1
  }
  # The latest and the earliest flop behind each leaf of the free tree.
  set latest {}
  set earliest {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq "rx_port"} {
      continue
    }
    set arrival [pin_slow_arrival $pin]
    set sta_net [get_nets -quiet -of_objects $pin]
    if {$arrival eq "" || $sta_net eq ""} {
      continue
    }
    set driver [[sta::sta_to_db_net $sta_net] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [$driver getInst]
    if {![dict exists $in_tree [$leaf getName]]} {
      continue
    }
    if {![dict exists $latest [$leaf getName]] || [dict get $latest [$leaf getName]] < $arrival} {
      dict set latest [$leaf getName] $arrival
    }
    if {![dict exists $earliest [$leaf getName]] || [dict get $earliest [$leaf getName]] > $arrival} {
      dict set earliest [$leaf getName] $arrival
    }
  }
  set candidates {}
  foreach inst $buffers {
    set output [sta_pin $inst Y]
    if {$output ne "" && ![drives_register [[$inst findITerm Y] getNet]]} {
      lappend candidates [list $inst [pin_slow_arrival $output] [inst_centre $inst]]
    }
  }
  set moved 0
  dict for {name arrival} $latest {
    if {$arrival <= $mean + $htree_trim} {
      set arrival [dict get $earliest $name]
      if {$arrival >= $mean - $htree_trim} {
        continue
      }
    }
    set leaf [$block findInst $name]
    set input [sta_pin $leaf A]
    if {$input eq ""} {
      continue
    }
    set through [expr {$arrival - [pin_slow_arrival $input]}]
    lassign [inst_centre $leaf] x y
    set parent [[[$leaf findITerm A] getNet] getFirstOutput]
    # A buffer behind the leaf would close a loop: two leaves once fed each
    # other in one round (run 14, first try).
    set behind {}
    foreach inst [free_tree [[$leaf findITerm Y] getNet]] {
      dict set behind [$inst getName] 1
    }
    set best ""
    set best_error [expr {abs($arrival - $mean)}]
    foreach candidate $candidates {
      lassign $candidate inst feed centre
      if {$inst eq $leaf || ($parent ne "NULL" && $inst eq [$parent getInst]) || $feed eq ""
          || [dict exists $behind [$inst getName]]} {
        continue
      }
      lassign $centre cx cy
      if {abs($cx - $x) + abs($cy - $y) > [um $htree_reach]} {
        continue
      }
      set error [expr {abs($feed + $through - $mean)}]
      if {$error < $best_error - 10.0} {
        set best $inst
        set best_error $error
      }
    }
    if {$best ne ""} {
      set input_iterm [$leaf findITerm A]
      $input_iterm disconnect
      $input_iterm connect [[$best findITerm Y] getNet]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  incr trimmed $moved
  estimate_parasitics -placement
}

# CLOCK GATES
# The tool balances the spine's clock gates as macro sinks, by its own
# estimate of the tree behind each, and clusters them up to 397 um apart. In
# run 20 the registers behind ten lane gates at the south end arrived 26 ps
# before the spine's mean at the clock tree stage, and those behind one lane
# gate, fed over 144 um from a repeater further north, 12 ps (slow) and 33 ps
# (fast) after it. Routed, that lane missed the port skew limit: 49.3 ps
# against 44.4 at the typical corner (run 20's sign-off). A gate whose
# registers' mean lies more than htree_gate_trim from the spine's mean at the
# slow or the fast corner is fed again. A late one is fed from the free
# tree's buffer within clock_leaf_reach of it whose arrival brings its
# registers nearest the mean without leaving them late. An early one then
# gets delay buffers beside it, one a round, while each brings it nearer at
# the slow corner, as the delay chain below the root does. The names keep
# clear of htree_*, whose guides the routing stage lifts to M6 and M7.
set htree_gate_trim 15.0
set htree_gate_delay_buffer BUFx4_ASAP7_75t_L
set htree_gate_delay_limit 4

# The registers' clock pins behind a gate, through the buffers of its tree.
proc gate_registers {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[port_load_kind [$inst getMaster]] eq "register"} {
        lappend pins [sta_name $iterm]
      }
    }
  }
  return $pins
}

# The mean arrival of a gate's registers less the spine's mean, in ps.
proc gate_offset {pins corner mean} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins] - $mean}]
}

sta::worst_slack_cmd max
set gate_mean(slow) [mean_clock_arrival clk slow]
set gate_mean(fast) [mean_clock_arrival clk fast]

# The gates of the south stations' lanes, whose registers capture the PHY
# inputs, and the north stations' gates get feeds of their own at the end
# (GATE ROOTS), and the steps below pass them by.
set root_groups {
  north {*.u_north.g_stage*.u_gate} 0.0 30.0
  lanes {*.u_south.g_lane*.u_gate} 16.0 20.0
}
set lane_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  foreach {group pattern aim bound} $root_groups {
    if {[string match $pattern [$gate getName]]} {
      dict set lane_gates [$gate getName] $gate
    }
  }
}

# GATES BEHIND LONG-WIRE REPEATERS
# The stock tree repairs its long wires after balancing them, with one
# repeater (wire*, max_length*) every 100 to 150 um. Run 25's north gate of
# station 3 hung 121, 109 and 151 um behind its leaf buffer 370 um to the
# south, with clock slews of 100 to 133 ps at the far ends: its registers
# arrived 26.6 ps (slow) and 46.0 ps (fast) after the mean, against the port
# skew limit of 44.4, where the north gates of stations 0 to 2, fed from
# buffers near them, arrived between -19.9 and +3.9 ps (run 25, routed). The
# placement estimate here had put it 2.9 and 20.8 ps late, and the other
# three 1.0 to 26.4 ps late, so the estimate can't tell such a gate apart.
# A gate whose driver is one of those repeaters, and whose registers lie
# more than htree_gate_trim after the spine's mean at the fast corner, is fed
# instead from the nearest buffer of the free tree within htree_gate_reach
# that is no repeater, feeds another clock gate, and does not stand behind
# the repeater, so that it shares a branch with the gates near it. Applied to
# every gate behind a repeater, it moved four early south lane gates onto
# later leaves, the gate check fed ten lane gates again 28 to 49 ps late at
# the slow corner, and the spine's registers were delayed until its mean lay
# 33 ps after the partitions' (run 26's first clock tree, stopped). Fed from the
# nearest buffer that drives no register, the north gates of stations 1 and
# 3 landed on inner buffers of the register tree, 78 to 88 ps late at the
# slow corner (trial). In a trial on run 25's placement, station 3's north
# gate moved to the buffer of station 0's, 114 um away. The gate check below
# then trims it with the rest.
set htree_gate_reach 160.0
proc tool_repeater {inst} {
  return [regexp {^(wire|max_length)[0-9]+$} [$inst getName]]
}
set repeater_feeds {}
set gate_nodes {}
foreach inst [free_tree $last_net] {
  if {[tool_repeater $inst] || [string match htree_* [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate_nodes $inst
      break
    }
  }
}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set clock_iterm [$gate findITerm CLK]
  set driver [[$clock_iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![tool_repeater [$driver getInst]] || [dict exists $lane_gates [$gate getName]]} {
    continue
  }
  set pins [gate_registers $gate]
  if {![llength $pins] || [gate_offset $pins fast $gate_mean(fast)] <= $htree_gate_trim} {
    continue
  }
  set behind {}
  foreach inst [free_tree [[[$driver getInst] findITerm Y] getNet]] {
    dict set behind [$inst getName] 1
  }
  set best ""
  set best_distance $htree_gate_reach
  foreach inst $gate_nodes {
    if {[dict exists $behind [$inst getName]]} {
      continue
    }
    set distance [inst_distance $inst $gate]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $clock_iterm disconnect
    $clock_iterm connect [[$best findITerm Y] getNet]
    lappend repeater_feeds [format "clock gate %s fed from %s, %.0f um (was %s)" [$gate getName] \
      [$best getName] $best_distance [[$driver getInst] getName]]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
set gate_mean(slow) [mean_clock_arrival clk slow]
set gate_mean(fast) [mean_clock_arrival clk fast]

set in_tree {}
foreach inst [free_tree $last_net] {
  dict set in_tree [$inst getName] 1
}
set gate_lines {}
set gates_fed 0
set gate_delays 0
# Each gate off the mean, with its registers and its offsets when found.
set off_gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $in_tree [[$driver getInst] getName]]
      || [dict exists $lane_gates [$gate getName]]} {
    continue
  }
  set pins [gate_registers $gate]
  if {![llength $pins]} {
    continue
  }
  set slow [gate_offset $pins slow $gate_mean(slow)]
  set fast [gate_offset $pins fast $gate_mean(fast)]
  if {max(abs($slow), abs($fast)) > $htree_gate_trim} {
    lappend off_gates [list $gate $pins $slow $fast]
  }
}
set candidates {}
foreach inst [free_tree $last_net] {
  set output [sta_name [$inst findITerm Y]]
  lappend candidates [list $inst [pin_arrival $output slow] [pin_arrival $output fast]]
}
foreach entry $off_gates {
  lassign $entry gate pins slow fast
  if {max($slow, $fast) <= $htree_gate_trim} {
    continue
  }
  set clock_pin [sta_name [$gate findITerm CLK]]
  set through_slow [expr {$slow + $gate_mean(slow) - [pin_arrival $clock_pin slow]}]
  set through_fast [expr {$fast + $gate_mean(fast) - [pin_arrival $clock_pin fast]}]
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  set best ""
  set best_error {}
  foreach candidate $candidates {
    lassign $candidate inst feed_slow feed_fast
    if {$inst eq [$driver getInst] || [inst_distance $inst $gate] > $clock_leaf_reach} {
      continue
    }
    set error_slow [expr {$feed_slow + $through_slow - $gate_mean(slow)}]
    set error_fast [expr {$feed_fast + $through_fast - $gate_mean(fast)}]
    if {max($error_slow, $error_fast) > $htree_gate_trim} {
      continue
    }
    if {$best eq "" || abs($error_slow) < $best_error} {
      set best $inst
      set best_error [expr {abs($error_slow)}]
    }
  }
  if {$best ne ""} {
    set clock_iterm [$gate findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect [[$best findITerm Y] getNet]
    incr gates_fed
    lappend gate_lines [format "clock gate %s fed from %s (was %s)" [$gate getName] \
      [$best getName] [[$driver getInst] getName]]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
# Delay buffers, one a round for every gate still early by more than half
# of its last step.
set early {}
foreach entry $off_gates {
  lassign $entry gate pins
  dict set early [$gate getName] [list $gate $pins 0.0]
}
for {set round 0} {$round < $htree_gate_delay_limit && [dict size $early]} {incr round} {
  set added 0
  dict for {name state} $early {
    lassign $state gate pins step
    set offset [gate_offset $pins slow $gate_mean(slow)]
    if {-$offset <= $step / 2 || ($step == 0.0 && -$offset <= $htree_gate_trim / 2)} {
      dict unset early $name
      continue
    }
    set clock_iterm [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set delay [add_buffer [free_name clock_gate_delay] $htree_gate_delay_buffer $x $y [$clock_iterm getNet]]
    $clock_iterm disconnect
    $clock_iterm connect [[$delay findITerm Y] getNet]
    dict set early $name [list $gate $pins $offset]
    incr gate_delays
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  # The step of each gate that got a buffer this round.
  dict for {name state} $early {
    lassign $state gate pins before
    dict set early $name [list $gate $pins [expr {[gate_offset $pins slow $gate_mean(slow)] - $before}]]
  }
}
foreach entry $off_gates {
  lassign $entry gate pins slow fast
  lappend gate_lines [format "clock gate %s registers %d: slow %+.1f to %+.1f ps, fast %+.1f to %+.1f ps" \
    [$gate getName] [llength $pins] $slow [gate_offset $pins slow $gate_mean(slow)] \
    $fast [gate_offset $pins fast $gate_mean(fast)]]
}

# SPARE FLOP LEAVES
# A spare flop within the reach of a register leaf hangs on the nearest one.
# The leaves of the tool's macro tree feed the clock gates 200 ps ahead of
# the flops and are left out. A spare flop beyond the reach gets a buffer
# halfway to the tree buffer within three times the reach whose arrival lies
# closest to the spine's mean less about 80 ps, the buffer's own delay with
# its wires at the slow corner: with 40 allowed, run 25's three far spare
# flops ended 8 to 9 ps after the spine's latest flop and set its routed skew
# at 101.2 ps, where they land on the early side with 80 (trial). Fed through a buffer halfway to the nearest
# leaf, seven spare flops arrived up to 40 ps after the spine's latest flop
# (594.1 against 553.8 ps), and with the search held to twice the reach the
# one in the band's north-west corner still 28 ps after it.
set spare_buffer_delay 80.0
set spare_leaves {}
set spare_feeds {}
foreach inst [free_tree $last_net] {
  if {[string match htree_* [$inst getName]]} {
    continue
  }
  lappend spare_feeds $inst
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]] && [$load getInst] ni $spare_flops} {
      lappend spare_leaves $inst
      break
    }
  }
}
sta::worst_slack_cmd max
set spare_mean [mean_clock_arrival clk slow]
set spare_far {}
foreach iterm $spare_clock_pins {
  set flop [$iterm getInst]
  set nearest ""
  foreach leaf $spare_leaves {
    set distance [inst_distance $flop $leaf]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set feed $leaf
    }
  }
  set far [expr {$nearest > $clock_leaf_reach}]
  if {$far} {
    set best_error ""
    foreach candidate $spare_feeds {
      if {[inst_distance $flop $candidate] > 3 * $clock_leaf_reach} {
        continue
      }
      set arrival [slow_clock_arrival [sta_name [$candidate findITerm Y]]]
      if {$arrival eq ""} {
        continue
      }
      set error [expr {abs($arrival + $spare_buffer_delay - $spare_mean)}]
      if {$best_error eq "" || $error < $best_error} {
        set best_error $error
        set feed $candidate
      }
    }
  }
  $iterm connect [[$feed findITerm Y] getNet]
  if {$far} {
    lappend spare_far [list $iterm $feed]
  }
}
estimate_parasitics -placement
foreach pair $spare_far {
  lassign $pair iterm feed
  lassign [[$iterm getInst] getLocation] x y
  lassign [$feed getLocation] feed_x feed_y
  set name [free_name clock_far_buffer]
  insert_buffer -buffer_cell $clock_far_buffer -net [get_nets [[$iterm getNet] getName]] \
    -load_pins [get_pins [sta_name $iterm]] \
    -location [list [expr {($x + $feed_x) / 2.0 / $dbu}] [expr {($y + $feed_y) / 2.0 / $dbu}]] \
    -buffer_name $name -net_name [string map {_buffer_ _buffer_net_} $name]
}
estimate_parasitics -placement

# EARLY REGISTERS
# The tool can hang registers of the register tree on the clock gates' tree,
# which runs about 200 ps ahead. Once the counters' select was mapped apart,
# it hung a leaf of reset flops there through three long-wire repeaters, 69 ps
# before the spine's mean at the slow corner, and three south station flops
# on a buffer that also feeds three leaves, 53 ps before it, with no buffer of
# the free tree within reach to feed them again (trial skew 116.4 ps). The
# registers of one buffer that lie more than htree_trim before the mean get a
# delay buffer of their own ahead of them, one a round, while each brings
# them nearer at the slow corner. The spare flops are hung first, so that
# those on such a buffer are brought in too.
proc early_register_groups {mean trim} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master eq "rx_port"} {
      continue
    }
    set sta_net [get_nets -quiet -of_objects $pin]
    if {$sta_net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $sta_net]
    if {$db_net eq "NULL" || [$db_net getFirstOutput] eq "NULL"} {
      continue
    }
    get_property $pin arrival_max_rise
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk slow]} {
      continue
    }
    if {[sta::time_sta_ui [dict get $times clk slow]] < $mean - $trim} {
      dict lappend groups [$db_net getName] [get_full_name $pin]
    }
  }
  return $groups
}

set leaf_mean [mean_clock_arrival clk slow]
set early_groups [early_register_groups $leaf_mean $htree_trim]
set early_registers [llength [concat {*}[dict values $early_groups]]]
set leaf_delays 0
set steps {}
for {set round 0} {$round < $htree_gate_delay_limit && [dict size $early_groups]} {incr round} {
  dict for {net_name pins} $early_groups {
    set offset [gate_offset $pins slow $leaf_mean]
    if {[dict exists $steps [lindex $pins 0]]} {
      set step [dict get $steps [lindex $pins 0]]
      if {$step < 1.0 || -$offset <= $step / 2} {
        continue
      }
    }
    puts [format "early registers %d on %s: slow %+.1f ps, round %d" [llength $pins] $net_name $offset $round]
    set name [free_name clock_leaf_delay]
    insert_buffer -buffer_cell $htree_gate_delay_buffer -net [get_nets $net_name] -load_pins [get_pins $pins] \
      -buffer_name $name -net_name ${name}_out
    dict set steps [lindex $pins 0] $offset
    incr leaf_delays
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set before $steps
  set steps {}
  set early_groups [early_register_groups $leaf_mean $htree_trim]
  dict for {net_name pins} $early_groups {
    if {[dict exists $before [lindex $pins 0]]} {
      dict set steps [lindex $pins 0] [expr {[gate_offset $pins slow $leaf_mean] - [dict get $before [lindex $pins 0]]}]
    }
  }
}

# FAR REGISTERS
# The tool's clusters leave a few lone registers at the north edge in a
# cluster whose buffer stands 60 to 100 um south of them. Each is fed from a
# nearer leaf of like arrival, or through a buffer halfway.
set far_before [llength [far_clock_registers]]
lassign [refeed_far_registers] far_fed far_buffered
estimate_parasitics -placement

# GATE ROOTS
# The PHY inputs' minimum input delay of 0 counts from the spine's mean
# arrival, so every picosecond by which the lane registers follow the mean at
# the fast corner costs hold delay on each of the 1,024 PHY inputs. Run 26's
# tree fed the lane gates so that their registers came 0 to 12 ps after the
# mean, and hold cells took 8.30% of the cell area, where run 25's lanes
# came 4 to 17 ps before it with 6.47%. The north gates hang 260 um up the
# spine behind two of the tool's long-wire repeaters, which the placement
# estimate reads 25 to 45 ps early: with the lanes early, stations 0 and 2
# came 47 and 55 ps after the mean at the fast corner once routed (run 27's
# first try, limit 44.4), where the estimate had put them within 15 ps.
# Each group therefore hangs on a root of its own at the centre of its
# gates, the lanes of each station through a BUFx8 at theirs. The root's
# feed is chosen by trial among the free tree's buffers within 150 um: each
# candidate, in the order of its predicted error, is connected and the
# group's registers measured again, and the best of six is kept. The nearest
# early feed then gets delay buffers ahead of the root, one a trial, while
# each brings the group nearer. The lanes and the north stations each hold a
# third of the spine's registers and move its mean with them, so each group
# is tuned twice, and three trials that chose every lane gate's feed on the
# tree as it stood missed by up to 235 ps (runs, T26). The lanes aim at 16 ps
# before the spine's mean at the fast corner and the north gates at the
# mean (root_groups), and no feed may put a group further from it at the
# slow corner than its bound there. Routed, run 27's lanes came 18 to 19 ps
# earlier at the slow corner than the estimate that chose their feed (-47.5
# ps the earliest, against the port skew limit of 44.4 at every corner), so
# the lanes are held within 20 ps at the slow corner. On run 26's placement a lane aim of 12 ps left the
# lanes 10.5 ps early and 6.71% of the cell area in hold cells, and 16 ps
# left them 18.7 ps early with 5.46% (trials).
set htree_lane_tolerance 3.0
set htree_lane_reach 150.0
set htree_lane_trials 6
set htree_lane_buffer BUFx8_ASAP7_75t_L
set htree_root_delay_limit 8

proc lane_offsets {pins} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [gate_offset $pins $corner [mean_clock_arrival clk $corner]]
  }
  return $offsets
}

# A trial's distance from the aim, with the slow corner's bound.
proc lane_error {offsets aim bound} {
  lassign $offsets slow fast
  if {abs($slow) > $bound} {
    return [expr {1000.0 + abs($slow)}]
  }
  return [expr {abs($fast + $aim)}]
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The root's feed by trial and its delay buffers; returns the report lines.
proc tune_root {group root pins aim bound} {
  global htree_lane_trials htree_lane_reach htree_lane_tolerance htree_trim last_net
  global htree_gate_delay_buffer htree_root_delay_limit
  set lines {}
  set root_input [$root findITerm A]
  # Delay buffers of an earlier tuning come out first.
  while {[string match clock_root_delay* [[[[$root_input getNet] getFirstOutput] getInst] getName]]} {
    set delay [[[$root_input getNet] getFirstOutput] getInst]
    set source [[$delay findITerm A] getNet]
    $root_input disconnect
    odb::dbNet_destroy [[$delay findITerm Y] getNet]
    odb::dbInst_destroy $delay
    $root_input connect $source
  }
  set share [expr {double([llength $pins]) / [llength [all_registers -clock_pins]]}]
  set trials {}
  set offsets [lane_offsets $pins]
  lappend trials [list [$root_input getNet] {*}$offsets]
  if {[lane_error $offsets $aim $bound] <= $htree_lane_tolerance} {
    return [list [format "%s root kept on %s: slow %+.1f fast %+.1f ps" $group \
      [[[[$root_input getNet] getFirstOutput] getInst] getName] {*}$offsets]]
  }
  set tried {}
  for {set trial 0} {$trial < $htree_lane_trials} {incr trial} {
    set driver [[$root_input getNet] getFirstOutput]
    dict set tried [[$driver getInst] getName] 1
    set wanted [expr {[pin_arrival [sta_name $driver] fast] - ([lindex $offsets 1] + $aim) / (1.0 - $share)}]
    set next ""
    set next_error ""
    foreach inst [free_tree $last_net] {
      if {[dict exists $tried [$inst getName]] || [regexp {^(clock_root|clock_lane|clock_gate_delay|htree_)} [$inst getName]]
          || [inst_distance $inst $root] > $htree_lane_reach} {
        continue
      }
      set error [expr {abs([pin_arrival [sta_name [$inst findITerm Y]] fast] - $wanted)}]
      if {$next eq "" || $error < $next_error} {
        set next $inst
        set next_error $error
      }
    }
    if {$next eq ""} {
      break
    }
    $root_input disconnect
    $root_input connect [[$next findITerm Y] getNet]
    set offsets [lane_offsets $pins]
    lappend trials [list [$root_input getNet] {*}$offsets]
    lappend lines [format "%s root from %s: slow %+.1f fast %+.1f ps" $group [$next getName] {*}$offsets]
    if {[lane_error $offsets $aim $bound] <= $htree_lane_tolerance} {
      break
    }
  }

  # The best trial, and the nearest early one with delay buffers.
  set best ""
  set early ""
  foreach trial $trials {
    lassign $trial net slow fast
    if {$best eq "" || [lane_error [list $slow $fast] $aim $bound] < [lane_error [lrange $best 1 2] $aim $bound]} {
      set best $trial
    }
    if {abs($slow) <= $bound && $fast < -$aim && ($early eq "" || $fast > [lindex $early 2])} {
      set early $trial
    }
  }
  set best_error [lane_error [lrange $best 1 2] $aim $bound]
  $root_input disconnect
  $root_input connect [lindex $best 0]
  set delays {}
  if {$best_error > $htree_lane_tolerance && $early ne ""} {
    $root_input disconnect
    $root_input connect [lindex $early 0]
    set delay_error [lane_error [lrange $early 1 2] $aim $bound]
    lassign [$root getLocation] x y
    while {[llength $delays] < $htree_root_delay_limit} {
      set delay [add_buffer [free_name clock_root_delay] $htree_gate_delay_buffer $x $y [$root_input getNet]]
      $root_input disconnect
      $root_input connect [[$delay findITerm Y] getNet]
      set offsets [lane_offsets $pins]
      lappend lines [format "%s root behind %s: slow %+.1f fast %+.1f ps" $group [$delay getName] {*}$offsets]
      if {[lane_error $offsets $aim $bound] >= $delay_error} {
        $root_input disconnect
        $root_input connect [[$delay findITerm A] getNet]
        odb::dbNet_destroy [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
        break
      }
      lappend delays $delay
      set delay_error [lane_error $offsets $aim $bound]
    }
    if {$delay_error >= $best_error} {
      $root_input disconnect
      $root_input connect [lindex $best 0]
      foreach delay $delays {
        odb::dbNet_destroy [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
      }
      set delays {}
    }
  }
  set chain_input $root_input
  if {[llength $delays]} {
    set chain_input [[lindex $delays 0] findITerm A]
  }
  lappend lines [format "%s registers %d behind %s and %d delay buffers from %s: slow %+.1f fast %+.1f ps" \
    $group [llength $pins] [$root getName] [llength $delays] \
    [[[[$chain_input getNet] getFirstOutput] getInst] getName] {*}[lane_offsets $pins]]
  return $lines
}

set lane_lines {}
set roots {}
foreach {group pattern aim bound} $root_groups {
  set stations {}
  dict for {name gate} $lane_gates {
    if {[string match $pattern $name]} {
      dict lappend stations [join [lrange [split $name .] 0 end-2] .] $gate
    }
  }
  if {![dict size $stations]} {
    continue
  }
  set gates [concat {*}[dict values $stations]]
  set first_net [[[lindex $gates 0] findITerm CLK] getNet]
  set group_root [add_buffer [free_name clock_root] $htree_lane_buffer {*}[centre_of $gates] $first_net]
  set pins {}
  dict for {station members} $stations {
    set feed $group_root
    if {[llength $members] > 1} {
      set feed [add_buffer [free_name clock_lane_feed] $htree_lane_buffer {*}[centre_of $members] \
        [[$group_root findITerm Y] getNet]]
    }
    foreach gate $members {
      set clock_iterm [$gate findITerm CLK]
      $clock_iterm disconnect
      $clock_iterm connect [[$feed findITerm Y] getNet]
      lappend pins {*}[gate_registers $gate]
    }
  }
  dict set roots $group [list $group_root $pins $aim $bound]
}

# The north gates hang instead on a branch of the H-tree up the middle of
# the spine from its centre, on M6 and M7 like the trunk, whose last
# repeater stands at their centre and is their root. No buffer of the free
# tree within reach arrives early enough: +14 to +50 ps at the fast corner
# on run 26's placement, and +10 ps from the branch's end through a root
# of its own (trials).
if {[dict exists $roots north]} {
  lassign [dict get $roots north] group_root pins aim bound
  lassign [$group_root getLocation] group_x group_y
  set branch [htree_run htree_north $centre_x $centre_y [expr {$group_x / double($dbu)}] \
    [expr {$group_y / double($dbu)}] $centre_net]
  foreach net [$block getNets] {
    if {[string match htree_north* [$net getName]]} {
      assign_ndr -ndr htree -net [$net getName]
    }
  }
  foreach iterm [[[$group_root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  [$group_root findITerm A] disconnect
  odb::dbNet_destroy [[$group_root findITerm Y] getNet]
  odb::dbInst_destroy $group_root
  dict set roots north [list [[$branch getFirstOutput] getInst] $pins $aim $bound]
}

# Each group moves the mean that the other aims at, so each is tuned twice.
foreach group {lanes north lanes north} {
  if {[dict exists $roots $group]} {
    lappend lane_lines {*}[tune_root $group {*}[dict get $roots $group]]
  }
}
# A repeater of the branch left without a load when the trials fed its root
# from elsewhere.
for {set cleared 1} {$cleared} {} {
  set cleared 0
  foreach inst [$block getInsts] {
    if {[string match htree_north_* [$inst getName]] && [[[$inst findITerm Y] getNet] getITermCount] == 1} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set cleared 1
    }
  }
}
dict for {name gate} $lane_gates {
  set pins [gate_registers $gate]
  lappend lane_lines [format "%s registers %d: slow %+.1f fast %+.1f ps" $name [llength $pins] \
    [gate_offset $pins slow [mean_clock_arrival clk slow]] [gate_offset $pins fast [mean_clock_arrival clk fast]]]
}

set report [open $reports_dir/cts_htree.txt w]
foreach corner {slow fast} {
  set taps {}
  foreach iterm $tap_pins {
    lappend taps [pin_arrival [iterm_name $iterm] $corner]
  }
  set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  puts $report [format "%s taps %s spread %.1f ps, partition insertion %.1f, spine mean %.1f ps" \
    $corner [join [lmap t $taps {format %.1f $t}] " "] $spread [partition_insertion $corner] \
    [mean_clock_arrival clk $corner]]
}
puts $report [format "delay chain %d buffers, slow target %.1f ps" $delays $target]
puts $report [format "late or early leaves fed again %d" $trimmed]
puts $report [format "clock gates behind the tool's long-wire repeaters fed from a nearer branch %d" [llength $repeater_feeds]]
foreach line $repeater_feeds {
  puts $report $line
}
puts $report [format "registers more than %.0f ps early %d, %d delay buffers" $htree_trim $early_registers $leaf_delays]
puts $report [format "clock gates off the mean by more than %.0f ps %d, %d fed again, %d delay buffers" \
  $htree_gate_trim [llength $off_gates] $gates_fed $gate_delays]
foreach line $gate_lines {
  puts $report $line
}
puts $report [format "gate roots %d (%s)" [dict size $roots] [join [dict keys $roots] {, }]]
foreach line $lane_lines {
  puts $report $line
}
puts $report [format "spare flops %d, %d through a buffer halfway to an earlier tree buffer" \
  [llength $spare_clock_pins] [llength $spare_far]]
puts $report [format "registers further than %.0f um from their leaf %d, %d fed from a nearer leaf, %d through a buffer halfway, %d left" \
  $clock_leaf_reach $far_before $far_fed $far_buffered [llength [far_clock_registers]]]
close $report
puts [read [open $reports_dir/cts_htree.txt]]
