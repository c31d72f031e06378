source flow/common.tcl

read_physical
read_libraries
read_verilog $build_dir/1_synth.v
link_design $top
read_constraints
check_constraints

# OUTLINE
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# SCAN SWAP
source flow/scan_swap.tcl

# MACROS
source $macro_placement
source flow/macro_check.tcl

# PINS
source flow/pins.tcl

# TAPS
# Rows inside the macro keep-out are cut, and in the column's gaps the
# macro placement widens the cut to the whole gap.
tapcell -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_keepout_x \
  -halo_width_y $row_cut_y

report_design_area
write_db $build_dir/2_floorplan.odb
