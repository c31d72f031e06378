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
# the top's own flow. In it each output's clock-to-output is taken down by
# the pin's hold slack here plus the output hold allowance, to the earliest
# time that the budget lets the top count on. The top's hold repair then
# gives its side of every output group at least the group's budget, however
# much more the partition gives. Run 23's top, repaired against the true
# view, fell short of its hold budget by up to 26.8 ps where the partition
# gave more (Partition budgets). Sign-off, flat timing and the hand-off read
# the true view.
if {$corner eq "fast" && [info exists budget_file]} {
  source $budget_file
  set allowance [dict get $budget_allowance output_hold]
  set shifts {}
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set path [find_timing_paths -to $port -path_delay min -group_path_count 1]
    if {![llength $path]} {
      error "abstract: no hold path to the output $name"
    }
    set slack [get_property [lindex $path 0] slack]
    dict set shifts $name [expr {max(0.0, $slack + $allowance)}]
  }
  set handle [open $build_dir/${top}_fast.lib]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set pin ""
  set table ""
  set shifted 0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin_name]} {
      set pin [expr {[dict exists $shifts $pin_name] ? $pin_name : ""}]
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {$pin ne "" && [string match cell_* $table] && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail]} {
      set shift [dict get $shifts $pin]
      set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $shift}]}]
      set line "$head[join $values ,]$tail"
      incr shifted
    }
    lappend kept $line
  }
  if {$shifted != 2 * [dict size $shifts]} {
    error "abstract: [dict size $shifts] outputs, but $shifted clock-to-output tables shifted in the budget view"
  }
  set handle [open $build_dir/${top}_fast_budget.lib w]
  puts -nonewline $handle [string map [list "library (${top}_fast)" "library (${top}_fast_budget)"] [join $kept \n]]
  close $handle
  set most [tcl::mathfunc::max {*}[dict values $shifts]]
  puts [format "abstract: budget view, %d outputs, clock-to-output taken down by up to %.1f ps" [dict size $shifts] $most]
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
