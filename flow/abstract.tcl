source flow/common.tcl

# ONE CORNER
# Each view is written in a session with its own corner alone. With several
# loaded, every view gets the slow clock-to-output, which hides hold misses
# at the top.
set corner $::env(CORNER)
array set corner_library {slow SS typical TT fast FF}
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [liberty_files $corner_library($corner) $vt_logic] $macro_liberty] {
  read_liberty -corner $corner $lib
}
# A level with hardened partitions reads each one's view of the same corner.
foreach name $black_boxes {
  read_liberty -corner $corner [file dirname $build_dir]/$name/${name}_$corner.lib
}
read_db $build_dir/7_final.odb
read_spef $build_dir/7_final.spef

# CONSTRAINTS
set ::env(SDC_FILE) [write_context_sdc $::env(SDC_FILE) $build_dir/abstract_$corner.sdc]
set ::clock_tree_built 1
read_constraints
read_spef $build_dir/7_final.spef

# VIEWS
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top \
  $build_dir/${top}_$corner.lib

# BUDGET VIEW
# A partition with port budgets (budget_file) writes a second fast view for
# the top's own flow, in which each output's clock-to-output is no later
# than the earliest time that its group's hold budget lets the top count on.
# The top's hold repair then gives its side of every output group at least
# the group's budget, however much more the partition gives. Run 23's top,
# repaired against the true view, fell short of its hold budget by up to
# 26.8 ps where the partition gave more (Partition budgets). Sign-off, flat
# timing and the hand-off read the true view.
# The budget's time is the copy's mean clock arrival at its registers less
# the budget. The top reaches the clock pin at top_clock_arrival_fast and
# derates that and the view's arc by its early derate, so the arc is set to
# (pin + mean - budget) / derate - pin. An arc already earlier than that is a
# partition short of its budget: it is left as it is and listed.
if {$corner eq "fast" && [info exists budget_file]} {
  source $budget_file
  set mean [mean_clock_arrival clk]
  set pin $top_clock_arrival_fast
  set targets {}
  foreach group_budget $partition_budgets {
    lassign $group_budget group_name group_direction group_patterns group_latest group_earliest
    if {$group_direction ne "output"} {
      continue
    }
    set target [expr {($pin + $mean - $group_earliest) / $top_early_derate - $pin}]
    foreach port [get_ports $group_patterns] {
      dict set targets [get_full_name $port] $target
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    if {![dict exists $targets [get_full_name $port]]} {
      error "abstract: the output [get_full_name $port] is in no budget group"
    }
  }

  set handle [open $build_dir/${top}_fast.lib]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set port ""
  set table ""
  set tables 0
  set early {}
  set most 0.0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin_name]} {
      set port [expr {[dict exists $targets $pin_name] ? $pin_name : ""}]
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {$port ne "" && [string match cell_* $table] && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail]} {
      set target [dict get $targets $port]
      set values [lmap value [split $values ,] {string trim $value}]
      if {[lindex $values 0] < $target && $port ni $early} {
        lappend early $port
      }
      set most [expr {max($most, [lindex $values 0] - $target)}]
      set line "$head[join [lmap value $values {format %.5f [expr {min($value, $target)}]}] ,]$tail"
      incr tables
    }
    lappend kept $line
  }
  if {$tables != 2 * [dict size $targets]} {
    error "abstract: [dict size $targets] outputs, but $tables clock-to-output tables set in the budget view"
  }
  set handle [open $build_dir/${top}_fast_budget.lib w]
  puts -nonewline $handle [string map [list "library (${top}_fast)" "library (${top}_fast_budget)"] [join $kept \n]]
  close $handle
  puts [format "abstract: budget view, %d outputs, mean %.1f ps, clock-to-output taken down by up to %.1f ps" \
    [dict size $targets] $mean $most]
  puts "abstract: [llength $early] outputs earlier than their hold budget, left as they are: [lrange $early 0 9]"
}

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
}

# NOTCH
# The abstract's obstructions cover the whole outline on every layer. A
# blockage in a corner of the die (the notch that the transmit cluster
# takes) is cut out of them, so that the chip's tools see that room free.
set block [ord::get_db_block]
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
    set notch [list [$box xMin] [$box yMin]]
  }
}
if {$corner eq "typical" && [llength $notch]} {
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  lassign [lmap value $notch {expr {$value / double($dbu)}}] notch_x notch_y
  set handle [open $build_dir/$top.lef]
  set lines [split [read $handle] \n]
  close $handle
  set cut 0
  set kept {}
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x y]
        && abs($x - $width) < 1e-3 && abs($y - $height) < 1e-3} {
      lappend kept [format "%sRECT  0 0 %.3f %.3f ;" $indent $width $notch_y]
      lappend kept [format "%sRECT  0 %.3f %.3f %.3f ;" $indent $notch_y $notch_x $height]
      incr cut
      continue
    }
    lappend kept $line
  }
  if {!$cut} {
    error "abstract: no obstruction over the whole outline to cut the notch from"
  }
  set handle [open $build_dir/$top.lef w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  puts "abstract: the notch cut from $cut obstructions"
}

# INSERTION
# The mean clock arrival at the flops, in ps, which the top's tree adds to
# its tap arrival to balance its own flops against the partition's.
set handle [open $build_dir/${top}_$corner.insertion w]
puts $handle [format %.1f [mean_clock_arrival clk]]
close $handle
