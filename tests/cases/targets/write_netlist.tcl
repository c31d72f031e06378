read_db $::env(DATABASE)

# Taps and fill have no function and stay out of the netlist, as in the
# flow's final netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)
