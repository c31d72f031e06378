# Scan flops are ordered along a serpentine over bands of the core, after
# global placement, and the order is cut into equal chains. Each chain runs
# from its scan_in port through the SI pins to its scan_out port. SDFH has
# only QN, so every stage inverts the shifted data.
set db [ord::get_db]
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

# HEAD FLOPS
# Flops of a second clock (the top's apb_pclk) go to the head of the last
# chain, and a latch that is open while that clock is low holds their last
# bit for the clk flops behind them.
set head {}
if {[info exists scan_head_clock]} {
  set head_net [[$block findBTerm $scan_head_clock] getNet]
  set rest {}
  foreach member $flops {
    if {[[[lindex $member 2] findITerm CLK] getNet] eq $head_net} {
      lappend head $member
    } else {
      lappend rest $member
    }
  }
  set flops $rest
  if {![llength $head]} {
    error "scan stitch: no flop is clocked by $scan_head_clock"
  }
}

set first_chain [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
set length [expr {int(ceil(([llength $flops] + [llength $head]) / double($scan_chains)))}]
set start 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [expr {$first_chain + $index}]
  set last [expr {$index == $scan_chains - 1}]
  set size [expr {$last ? [llength $flops] - $start : $length}]
  set members [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  if {$last && [llength $head]} {
    set members [concat $head [list lockup] $members]
  }

  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no ports for chain $chain"
  }
  # The chain ends at its flop nearest the scan_out pin, because the last
  # flop's path to the pin is timed against the port's budget in func. Run
  # 24's partition had 61 um there and 23.0 ps of slack.
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set nearest -1
  set distance 0
  for {set i 0} {$i < [llength $members]} {incr i} {
    set member [lindex $members $i]
    if {$member eq "lockup" || ($last && [lsearch -exact $head $member] >= 0)} {
      continue
    }
    set box [[lindex $member 2] getBBox]
    set span [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$nearest < 0 || $span < $distance} {
      set nearest $i
      set distance $span
    }
  }
  set members [concat [lreplace $members $nearest $nearest] [list [lindex $members $nearest]]]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_in connect $previous
  }

  foreach member $members {
    if {$member eq "lockup"} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $head_net
      set previous [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm Q] connect $previous
      set beside [[lindex $head end 2] getLocation]
      $latch setLocation [lindex $beside 0] [lindex $beside 1]
      $latch setPlacementStatus PLACED
      continue
    }
    set inst [lindex $member 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan stitch: [$inst getName] drives nothing"
    }
  }

  # The RTL ties the scan output low, through a buffer at the top. The port
  # leaves that net, and the buffer and tie cell go once nothing reads them.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  while {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set readers 0
    set driver NULL
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      } else {
        set driver [$iterm getInst]
      }
    }
    if {$readers || $driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      error "scan stitch: [$driver getName] ($master) drives $scan_out_port\[$chain\], not a tie"
    }
    set upstream NULL
    if {[string match BUF* $master]} {
      set upstream [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
    set tie_net $upstream
  }

  # PORT BUFFER
  # The chain's last flop reaches the port through a buffer placed at the pin,
  # sized for the top's 24 fF. A BUFx2 there took 106 ps at the slow corner.
  set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
  if {$buffer_master eq "NULL"} {
    error "scan stitch: no BUFx4f_ASAP7_75t_L in the libraries"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set port_net_name "$scan_out_port\[$chain\]"
  if {[$block findNet $port_net_name] ne "NULL"} {
    set port_net_name "scan_out_buffer_${chain}_y"
  }
  set port_net [odb::dbNet_create $block $port_net_name]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan stitch: chain $chain has [llength $members] flops"
}
