# Every supply pin must be on its net and each net must be one connected
# grid down to the rails and the SRAM pins.
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/power_grid_$net.rpt
}
