# Every macro must be fixed, inside the core, on the manufacturing grid and
# clear of every other macro.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "macro check: no macro in the design"
}

set grid [[ord::get_db_tech] getManufacturingGrid]
set core [[ord::get_db_block] getCoreArea]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro check: $name is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro check: $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro check: $name lies outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "macro check: $name overlaps [$other getName]"
    }
  }
}
puts "macro check: [llength $macros] macros are legal"
