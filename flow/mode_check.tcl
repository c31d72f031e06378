source flow/common.tcl

# Each mode's SDC is read on its own into the placed and stitched design,
# where every name must match.
read_libraries
read_db $build_dir/4_place.odb
read_constraints

# In shift, scan_en holds every clock gate's SE at 1, and OpenSTA then passes
# no clock edge through the gate, so the registers behind it read as
# unconstrained. Only the functional mode is held to a clean check_setup, and
# the other modes' lists are kept for reading.
set mode $::env(MODE)
check_constraints check_setup_$mode.txt [expr {$mode eq "func"}]
