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
  return "eco: $count port buffers, $local buffers beside far gates of a port, $fed far registers fed from a nearer clock leaf, $buffered driven by a buffer halfway, repair_design on the nets of $lifted ports under case analysis"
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
if {[info exists cluster_hold_inputs]} {
  puts [hold_inputs_to_cluster]
}
