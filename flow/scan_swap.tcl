# Every DFFHQN becomes its scan twin SDFH of the same drive. The two masters
# differ in pin count, so odb cannot swap them in place: each flop is made
# anew under its own name and reconnected. Synchronizer flops, named
# *_noscan in synthesis, stay plain.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0

foreach inst [insts_of_master DFFHQNx*] {
  set name [$inst getName]
  if {[string match *_noscan* $name]} {
    continue
  }
  set old_master [[$inst getMaster] getName]
  regsub {^DFFHQN} $old_master SDFH new_name
  set new_master [$db findMaster $new_name]
  if {$new_master eq "NULL"} {
    error "scan swap: no master $new_name for $name"
  }

  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops"
