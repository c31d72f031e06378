source flow/common.tcl

# Timing views of the partition for the top's cases, from whatever database
# the cases start from, with the placement estimate for parasitics. One
# corner a session, and no driving cell on the clock port, as in the flow's
# own views.
set corner $::env(CORNER)
array set corner_library {slow SS fast FF}
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [liberty_files $corner_library($corner) $vt_logic] $macro_liberty] {
  read_liberty -corner $corner $lib
}
read_db $::env(DATABASE)
set_parasitics_model
estimate_parasitics -placement

set source [open $::env(SDC_FILE)]
set text [regsub -all -line {^\s*set_driving_cell\M.*$} [read $source] ""]
close $source
set ::env(SDC_FILE) $build_dir/views_$corner.sdc
set handle [open $::env(SDC_FILE) w]
puts $handle $text
close $handle

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
write_timing_model -scene $corner -library_name rx_port_$corner -cell_name rx_port $build_dir/rx_port_$corner.lib
