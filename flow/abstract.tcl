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
# The views come from the SDC less its set_driving_cell, because
# write_timing_model counts the clock port's driving cell into every arc.
set original [open $::env(SDC_FILE)]
set lines [split [read $original] \n]
close $original
set kept {}
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string match {*\\} $line]} {
      error "abstract: a set_driving_cell continues on the next line"
    }
    continue
  }
  lappend kept $line
}
set ::env(SDC_FILE) $build_dir/abstract_$corner.sdc
set handle [open $::env(SDC_FILE) w]
puts $handle [join $kept \n]
close $handle

set ::clock_tree_built 1
read_constraints
read_spef $build_dir/7_final.spef

# VIEWS
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top \
  $build_dir/${top}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top.lef
}

# INSERTION
# The mean clock arrival at the flops, in ps, which the top's tree adds to
# its tap arrival to balance its own flops against the partition's.
set handle [open $build_dir/${top}_$corner.insertion w]
puts $handle [format %.1f [mean_clock_arrival clk]]
close $handle
