# PORT BUFFERS
# A signal port whose net meets a logic gate, rather than only flops,
# buffers, inverters or the partitions, gets a buffer beside its pin, since
# sign-off's electrical check wants a buffer or pad at each port that
# switches. It found 38 without one in run 15 (the APB address and read
# data, four crossbar credits, scan_mode). Gates far from an input port's
# buffer get a second buffer at their centre: scan_mode's five gate inputs at
# the north band reached 0.84 ns of slew from the west edge (run 15).
set port_buffer_cell BUFx6f_ASAP7_75t_L
# Gates further than this from the port's buffer (um) get a buffer of their own.
set port_buffer_reach 40.0
# The directions of the ports so buffered. A partition, whose outputs leave
# from drivers that its repair sizes for the top's load, buffers its inputs
# alone.
if {![info exists port_buffer_directions]} {
  set port_buffer_directions {INPUT OUTPUT}
}
# The top's ports are buffered where they meet a register too. In run 25 the
# scan ports stood nearer the APB flops, scan_in[9] met the SI pin of
# access_address[0]_reg with no repeater between, and sign-off's electrical
# check failed it. A partition's inputs all get a hold buffer at the pin.
if {![info exists port_buffer_kinds]} {
  set port_buffer_kinds {logic register}
}

# Signal ports, other than clocks, whose nets meet a logic gate.
proc ports_meeting_logic {} {
  global port_buffer_directions port_buffer_kinds
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] ne "SIGNAL"
        || [$bterm getIoType] ni $port_buffer_directions} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[port_load_kind [[$iterm getInst] getMaster]] in $port_buffer_kinds} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Buffers the ports and returns {port_buffers gate_buffers}.
proc buffer_ports_meeting_logic {} {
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
    set name [free_name port_buffer]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets $net_name] \
      -location [list $x $y] -buffer_name $name -net_name [string map {_buffer_ _buffer_net_} $name]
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
    set name [free_name port_gate_buffer]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$output_net getName]] \
      -load_pins [get_pins $pins] -location [list $cx $cy] \
      -buffer_name $name -net_name [string map {_buffer_ _buffer_net_} $name]
    incr local
  }
  return [list $count $local]
}

# PORTS UNDER CASE ANALYSIS
# repair_design passes over a net that the SDC holds by case analysis. The
# ports so held (scan_en and scan_mode at the top) are freed for one repair
# and held again at the values that the SDC gives them, so that their nets
# get a buffer tree. Run 16 buffered scan_mode at its port and beside its
# gates, and the wire between the two buffers, with the four partitions'
# pins on it, still gave 1.08 ns of slew.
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

proc repair_with_held_ports_free {args} {
  set held [held_ports]
  foreach {name value} $held {
    unset_case_analysis [get_ports $name]
  }
  repair_design {*}$args
  foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
  return [expr {[llength $held] / 2}]
}
