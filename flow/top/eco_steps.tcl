# THE TOP'S OWN ECO STEPS
# Sourced by the ECO stage at the top (eco_script): port buffers, far
# registers of the clock tree, and the nets of ports under case analysis.

# PORT BUFFERS
# A signal port whose net
# meets a logic gate, rather than only flops, buffers, inverters or the
# partitions, gets a buffer beside its pin: sign-off's electrical check wants
# a buffer or pad at each port that switches, and it found 38 without one in
# run 15 (the APB address and read data, four crossbar credits, scan_mode).
# scan_mode is held by case analysis in both modes, so repair_design passed
# over its net, whose five gate inputs at the north band reached 0.84 ns of
# slew from the west edge (run 15): its gates get a second buffer of their
# own, and its net a repair of its own (below).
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
# A register further than this (um) from the buffer of its clock leaf had
# too slow a clock edge: one, 81 um from its leaf's BUFx8, had 64.0 ps of
# clock slew at the typical corner, against 60 (run 15,
# g_station[0].u_south.rst_n_reg), and the next size of that leaf buffer
# took it only to 61.8 ps (run 16). Such a register is fed again from
# another leaf buffer of the same clock within the second reach whose
# arrival lies within clock_refeed_error of its own; failing that, a buffer
# halfway along the wire drives it alone. The leaf nearest that register lay
# 36 ps early at the slow corner (run 15's routed database), which would
# have widened the skew, where a buffer halfway changes its arrival little.
set clock_leaf_reach 60.0
set clock_refeed_reach 40.0
set clock_refeed_error 15.0
set clock_far_buffer BUFx4f_ASAP7_75t_L

proc inst_distance {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# Clock leaf nets by the clock's part of their name (clknet_leaf_N_CLOCK),
# each with its driving instance.
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> clock]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend leaves $clock [list $net [$driver getInst]]
  }
  return $leaves
}

# Register clock pins further than the reach from their leaf's buffer, each
# as {iterm clock driver}.
proc far_clock_registers {} {
  global clock_leaf_reach
  set found {}
  dict for {clock pairs} [clock_leaves] {
    foreach pair $pairs {
      lassign $pair net driver
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $driver || [port_load_kind [$inst getMaster]] ne "register"} {
          continue
        }
        if {[inst_distance $inst $driver] > $clock_leaf_reach} {
          lappend found [list $iterm $clock $driver]
        }
      }
    }
  }
  return $found
}

proc slow_clock_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  # Asking for a property brings the arrivals up to date.
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach key [dict keys $times] {
    if {[dict exists $times $key slow]} {
      return [sta::time_sta_ui [dict get $times $key slow]]
    }
  }
  return ""
}

proc sta_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Feeds each far register again and returns {fed buffered}.
proc refeed_far_registers {} {
  global clock_refeed_reach clock_refeed_error clock_far_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves [clock_leaves]
  set fed 0
  set buffered 0
  foreach far [far_clock_registers] {
    lassign $far iterm clock driver
    set inst [$iterm getInst]
    set arrival [slow_clock_arrival [sta_name $iterm]]
    if {$arrival eq ""} {
      error "eco: no clock arrival at [sta_name $iterm]"
    }
    set best NULL
    set best_error {}
    foreach pair [dict get $leaves $clock] {
      lassign $pair net candidate
      if {$candidate eq $driver || [inst_distance $inst $candidate] > $clock_refeed_reach} {
        continue
      }
      set output [slow_clock_arrival [sta_name [$net getFirstOutput]]]
      if {$output eq ""} {
        continue
      }
      set error [expr {abs($output - $arrival)}]
      if {$best eq "NULL" || $error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne "NULL" && $best_error <= $clock_refeed_error} {
      $iterm disconnect
      $iterm connect $best
      puts [format "eco: %s fed from %s, whose arrival is %.1f ps from its own of %.1f ps" \
        [sta_name $iterm] [$best getName] $best_error $arrival]
      incr fed
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    set mid [list [expr {($x + $dx) / 2.0 / $dbu}] [expr {($y + $dy) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $clock_far_buffer -net [get_nets [[$iterm getNet] getName]] \
      -load_pins [get_pins [sta_name $iterm]] -location $mid \
      -buffer_name clock_far_buffer_$buffered -net_name clock_far_net_$buffered
    puts [format "eco: %s driven by a buffer halfway to %s" [sta_name $iterm] [$driver getName]]
    incr buffered
  }
  return [list $fed $buffered]
}

proc eco_needed {} {
  return [expr {[llength [ports_meeting_logic]] + [llength [far_clock_registers]]}]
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
  lassign [refeed_far_registers] fed buffered
  set lifted [repair_held_ports]
  return "eco: $count port buffers, $local buffers beside far gates of a port, $fed far registers fed from a nearer clock leaf, $buffered driven by a buffer halfway, repair_design on the nets of $lifted ports under case analysis"
}

# PORTS UNDER CASE ANALYSIS
# repair_design passes over a net that the SDC holds by case analysis. The
# ports so held (scan_en and scan_mode at the top) are freed for one repair
# and held again at the values that the SDC gives them. Run 16 buffered
# scan_mode at its port and beside its gates, and the wire between the two
# buffers, with the four partitions' pins on it, still gave 1.08 ns of slew.
proc held_ports {} {
  set handle [open $::env(SDC_FILE)]
  set text [read $handle]
  close $handle
  set held {}
  foreach {line value name} [regexp -all -inline -line \
      {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]\s*$} $text] {
    lappend held $name $value
  }
  return $held
}

proc repair_held_ports {} {
  set held [held_ports]
  foreach {name value} $held {
    unset_case_analysis [get_ports $name]
  }
  repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
  foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
  return [expr {[llength $held] / 2}]
}
