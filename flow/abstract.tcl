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
