source flow/common.tcl

read_db $build_dir/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, M5 runs north over the SRAMs' M4 rails, and the
# M6 straps are the block's supply pins, which the top reaches from M7. M5
# repeats every 2.7 um: at 5.4 um the drop was 0.64% in the SRAM column and
# 0.51% at the pin edge (run 9), over the partition's 0.5% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

source flow/supply_check.tcl

write_db $build_dir/3_pdn.odb
