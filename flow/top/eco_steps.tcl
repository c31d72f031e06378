# THE TOP'S OWN ECO STEPS
# Sourced by the ECO stage at the top (eco_script): port buffers and leaf
# buffers of the clock tree.

# PORT BUFFERS
# A signal port whose net
# meets a logic gate, rather than only flops, buffers, inverters or the
# partitions, gets a buffer beside its pin: sign-off's electrical check wants
# a buffer or pad at each port that switches, and it found 38 without one in
# run 15 (the APB address and read data, four crossbar credits, scan_mode).
# scan_mode is held by case analysis in both modes, so repair_design passes
# over its net, whose five gate inputs at the north band reached 0.84 ns of
# slew from the west edge (run 15): its gates get a second buffer of their own.
set port_buffer_cell BUFx6f_ASAP7_75t_L
# Gates further than this from the port's buffer (um) get a buffer of their own.
set port_buffer_reach 40.0

proc port_load_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {return block}
  if {[regexp {^(BUF|HB|INV)} $name]} {return buffer}
  if {[regexp {^(DFF|SDF|DLL|ICG)} $name]} {return register}
  return logic
}

# Signal ports, other than clocks, whose nets meet a logic gate.
proc ports_meeting_logic {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[port_load_kind [[$iterm getInst] getMaster]] eq "logic"} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# CLOCK LEAVES
# A leaf buffer of the stock tree whose net reaches a register further than
# this (um) takes the next size. The H-tree script feeds late or early
# registers again from another leaf, and one such register, 81 um from its
# leaf's BUFx8, had 64.0 ps of clock slew at the typical corner, against 60
# (run 15, g_station[0].u_south.rst_n_reg).
set clock_leaf_reach 60.0
set clock_leaf_from BUFx8_ASAP7_75t_L
set clock_leaf_to BUFx12_ASAP7_75t_L

proc far_clock_leaves {} {
  global clock_leaf_reach clock_leaf_from
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne $clock_leaf_from} {
      continue
    }
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[port_load_kind [$inst getMaster]] ne "register"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $clock_leaf_reach} {
        lappend found $driver
        break
      }
    }
  }
  return $found
}

proc eco_needed {} {
  return [expr {[llength [ports_meeting_logic]] + [llength [far_clock_leaves]]}]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Inserts the buffers and returns a line for the summary.
proc eco_apply {} {
  global port_buffer_cell port_buffer_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports [ports_meeting_logic]
  set count 0
  set local 0
  foreach bterm $ports {
    set name [$bterm getName]
    set net [$bterm getNet]
    set net_name [$net getName]
    lassign [pin_centre $bterm] x y
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets $net_name] \
      -location [list $x $y] -buffer_name port_buffer_$count -net_name port_net_$count
    incr count
    # A port that drives gates far away: they get a buffer at their centre.
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    # The port now drives the new buffer alone; the tool may add a number
    # to the names given, so the buffer is found from the port.
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set output_net NULL
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach iterm [$output_net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $buffer || [port_load_kind [$inst getMaster]] ne "logic"} {
        continue
      }
      lassign [$inst getLocation] ix iy
      set sx [expr {$sx + $ix / double($dbu)}]
      set sy [expr {$sy + $iy / double($dbu)}]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
    if {[llength $pins] < 2} {
      continue
    }
    set cx [expr {$sx / [llength $pins]}]
    set cy [expr {$sy / [llength $pins]}]
    if {hypot($cx - $x, $cy - $y) < $port_buffer_reach} {
      continue
    }
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$output_net getName]] \
      -load_pins [get_pins $pins] -location [list $cx $cy] \
      -buffer_name port_gate_buffer_$local -net_name port_gate_net_$local
    incr local
  }
  set leaves [far_clock_leaves]
  foreach inst $leaves {
    replace_cell [$inst getName] $::clock_leaf_to
  }
  return "eco: $count port buffers, $local buffers beside far gates of a port, [llength $leaves] clock leaf buffers resized"
}
