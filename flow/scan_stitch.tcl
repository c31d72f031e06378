# Scan flops are ordered along a serpentine over bands of the core, after
# global placement, and the order is cut into equal chains. Each chain runs
# from its scan_in port through the SI pins to its scan_out port. SDFH has
# only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set band 10.8
set flops {}
foreach inst [insts_of_master SDFH*] {
  set box [$inst getBBox]
  set row [expr {int(([$box yMin] / 1000.0) / $band)}]
  set x [$box xMin]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  lappend flops [list $row $x $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
if {[llength $flops] < $scan_chains} {
  error "scan stitch: only [llength $flops] scan flops"
}

set length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no ports for chain $chain"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_in connect $previous
  }

  foreach member $members {
    set inst [lindex $member 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan stitch: [$inst getName] drives nothing"
    }
  }

  # The RTL ties the scan output low. The port leaves the tie net, which is
  # removed with its tie cell once nothing else reads it.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    set readers 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
  puts "scan stitch: chain $chain has [llength $members] flops"
}
