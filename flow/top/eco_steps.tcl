# THE TOP'S OWN ECO STEPS
# Sourced by the ECO stage at the top (eco_script). Placement buffers the
# ports and the nets of ports under case analysis, and the clock tree's
# clustering keeps registers near their leaves, so these steps find work
# only where a later repair undid that.
source flow/top/geometry.tcl
source flow/top/port_buffers.tcl
source flow/top/clock_leaves.tcl

proc eco_needed {} {
  return [expr {[llength [ports_meeting_logic]] + [llength [far_clock_registers]]}]
}

# Inserts the buffers and returns a line for the summary.
proc eco_apply {} {
  lassign [buffer_ports_meeting_logic] count local
  lassign [refeed_far_registers] fed buffered
  set lifted [repair_with_held_ports_free -slew_margin $::slew_margin -cap_margin $::slew_margin]
  return "eco: $count port buffers, $local buffers beside far gates of a port, $fed far registers fed from a nearer clock leaf, $buffered driven by a buffer halfway, repair_design on the nets of $lifted ports under case analysis"
}
