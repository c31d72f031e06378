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
  return [expr {[llength [top_ports_to_buffer]] + [llength [far_clock_registers]]}]
}

# Inserts the buffers and returns a line for the summary.
proc eco_apply {} {
  lassign [buffer_top_ports] count local
  lassign [refeed_far_registers] fed buffered
  set lifted [repair_with_held_ports_free -slew_margin $::slew_margin -cap_margin $::slew_margin]
  set line "eco: $count port buffers, $local buffers beside far gates of a port, $fed far registers fed from a nearer clock leaf, $buffered driven by a buffer halfway, repair_design on the nets of $lifted ports under case analysis"
  if {[info exists ::cluster_hold_inputs]} {
    append line "\n" [repair_input_hold $::eco_hold_margin]
  }
  return $line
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
