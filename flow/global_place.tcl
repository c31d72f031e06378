source flow/common.tcl

read_libraries
read_db $build_dir/3_pdn.odb
read_constraints
set_parasitics_model

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCH
# The chains are stitched here and the database is read afresh by the next
# stage, because repair_design crashed on a session in which timing-driven
# placement had run before the netlist was edited.
source flow/scan_stitch.tcl

write_db $build_dir/4_1_global.odb
