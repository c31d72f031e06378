# CLOCK LEAVES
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

# FAR CLOCK REGISTERS
# A register further than clock_leaf_reach from the buffer of its clock leaf
# is fed again from another leaf buffer of the same clock within the second
# reach whose arrival lies within clock_refeed_error of its own. Failing
# that, a buffer halfway along the wire drives it alone. The leaf nearest
# such a register lay 36 ps early at the slow corner (run 15's routed
# database), which would have widened the skew, where a buffer halfway
# changes its arrival little.
set clock_refeed_reach 40.0
set clock_refeed_error 15.0
set clock_far_buffer BUFx4f_ASAP7_75t_L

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

# Feeds each far register again and returns {fed buffered}. Every choice is
# made on the tree as built before any register moves: timing read between
# the edits stopped the stage with EST-0104 (inconsistent parasitics) once
# the scan ports moved (trial).
proc refeed_far_registers {} {
  global clock_refeed_reach clock_refeed_error clock_far_buffer
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set leaves [clock_leaves]
  set choices {}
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
      lappend choices [list feed $iterm $best $best_error $arrival]
    } else {
      lappend choices [list buffer $iterm $driver]
    }
  }

  # Buffers go in ahead of the moves, since insert_buffer after a move made
  # at the database was where the stage stopped.
  set fed 0
  set buffered 0
  set choices [concat [lsearch -all -inline -index 0 $choices buffer] [lsearch -all -inline -index 0 $choices feed]]
  foreach choice $choices {
    set iterm [lindex $choice 1]
    if {[lindex $choice 0] eq "feed"} {
      lassign $choice kind iterm best best_error arrival
      $iterm disconnect
      $iterm connect $best
      puts [format "%s fed from %s, whose arrival is %.1f ps from its own of %.1f ps" \
        [sta_name $iterm] [$best getName] $best_error $arrival]
      incr fed
      continue
    }
    set driver [lindex $choice 2]
    lassign [[$iterm getInst] getLocation] x y
    lassign [$driver getLocation] dx dy
    set mid [list [expr {($x + $dx) / 2.0 / $dbu}] [expr {($y + $dy) / 2.0 / $dbu}]]
    set name [free_name clock_far_buffer]
    insert_buffer -buffer_cell $clock_far_buffer -net [get_nets [[$iterm getNet] getName]] \
      -load_pins [get_pins [sta_name $iterm]] -location $mid \
      -buffer_name $name -net_name [string map {_buffer_ _buffer_net_} $name]
    puts [format "%s driven by a buffer halfway to %s" [sta_name $iterm] [$driver getName]]
    incr buffered
  }
  return [list $fed $buffered]
}
