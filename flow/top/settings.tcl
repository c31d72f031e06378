# PARTITION VIEWS
# The abstract is the level's block LEF, and the timing views lie beside it.
set port_lef [lindex $block_lefs 0]
set port_dir [file dirname $port_lef]

# FLOORPLAN
set spine_width 51.84
set channel_height 8.64
set notch_clearance 15.0                  ;# top rows between the east pair and the notch
set partition_halo 1.08

# POWER
# Each rail's bumps lie on a 50 um grid, the two rails offset by half a pitch
# in x and y. M8 and M9 straps of one rail repeat every 10 um, so that every
# 16 um pad covers two straps of its own rail.
set bump_pitch 50.0
set bump_pad 16.0
set mesh_pitch 10.0
array set bump_origin {VDD {25.0 25.0} VSS {50.0 50.0}}
array set mesh_offset {VDD 10.0 VSS 15.0}
set partition_power_mw 62.5               ;# a quarter of the cluster's 250 mW

proc bump_sites {die_width die_height} {
  global bump_pitch bump_pad bump_origin
  set sites {}
  foreach net {VDD VSS} {
    lassign $bump_origin($net) x0 y0
    for {set x $x0} {$x + $bump_pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      for {set y $y0} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        lappend sites $net $x $y
      }
    }
  }
  return $sites
}

# PLACEMENT
set top_density 0.6
# The south station's region reaches this fraction of the partition height,
# the top of the partitions' PHY pin group.
set south_station_height 0.33

# Long partition nets get repeaters at least this often (um), since the
# partition pins carry no transition limit of their own.
set max_wire_length 100

# PORT BUFFERS
# Placement buffers every port that meets a logic gate. An input that meets
# a register gets its hold cells from the repair, which sign-off's
# electrical check takes for its buffer, except where none was needed: in
# run 25 scan_in[9] met the SI pin of access_address[0]_reg bare, and the
# check failed it. The ECO therefore buffers any input still meeting a
# register, and any port still meeting a logic gate. Buffering every port
# that met a register at placement put 1,103 port buffers in place of 77,
# on the PHY inputs at the capture flops of the south stations, and held run
# 26's third routing stage in global routing's overflow passes. These wrap
# the port buffer procedures of flow/top/port_buffers.tcl for the ECO.
proc top_port_passes {body} {
  global port_buffer_kinds port_buffer_directions
  set kinds $port_buffer_kinds
  set directions $port_buffer_directions
  set results {}
  foreach pass [list [list {logic} $directions] [list {register} {INPUT}]] {
    lassign $pass port_buffer_kinds port_buffer_directions
    lappend results [uplevel 1 $body]
  }
  set port_buffer_kinds $kinds
  set port_buffer_directions $directions
  return $results
}

# The ports that the top buffers.
proc top_ports_to_buffer {} {
  return [concat {*}[top_port_passes {ports_meeting_logic}]]
}

# Buffers them; returns {port_buffers gate_buffers}.
proc buffer_top_ports {} {
  set ports 0
  set gates 0
  foreach counts [top_port_passes {buffer_ports_meeting_logic}] {
    lassign $counts port_count gate_count
    incr ports $port_count
    incr gates $gate_count
  }
  return [list $ports $gates]
}
