source flow/common.tcl

read_libraries budget
read_db $build_dir/4_place.odb
read_constraints
set_parasitics_model

set block [ord::get_db_block]
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own and balances it against
# the flops by its own rule. The SRAM clock pins are taken off the clock here
# and hung on an early branch once the flop tree stands.
set srams {}
if {[info exists sram_master]} {
  set srams [insts_of_master $sram_master]
}
set sram_clock_pins {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      $iterm disconnect
      lappend sram_clock_pins $iterm
    }
  }
}
if {[llength $sram_clock_pins] != [llength $srams]} {
  error "cts: [llength $srams] SRAMs but [llength $sram_clock_pins] clock pins on $clock_port"
}

# SCAN ENABLE
# The SDC holds scan_en by case analysis in every mode, so repair_design at
# placement leaves its net of over 3,000 pins unbuffered. The case analysis
# is lifted for one repair here and comes back with the SDC below.
if {[info exists scan_enable_port]} {
  unset_case_analysis [get_ports $scan_enable_port]
  estimate_parasitics -placement
  repair_design
}

# One clock buffer at a point in database units, its output on a new net.
set db [ord::get_db]
proc add_buffer {name master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

# SPARE FLOP FEEDS
# Nearly every register of the partition sits behind a clock gate, so the
# spare flops, on the free clock, are lone sinks, and the tree builder
# gathers them into leaves of their own that span a column of the spare
# grid. In run 25 one such leaf held three flops of the grid's west column
# over 44 um, beside the SRAM column, where the write data to the SRAM pins
# takes most of the vertical tracks: its route ran 30 um east and back, and
# the far flop had 65.8 ps of clock slew at the typical corner against 60
# (77.8 and 75.6 ps on the two far flops at the slow corner). A spare flop
# on a leaf that clocks nothing but spare flops, further than spare_feed_reach from the
# leaf's buffer, gets a buffer of its own beside it, fed from the net that
# feeds the leaf's buffer, so that its clock pin sees a wire of a few
# microns at the leaf's depth of the tree.
set spare_feed_reach 8.0
proc feed_spare_flops {} {
  global block spare_feed_reach
  set dbu [$block getDbUnitsPerMicron]
  set fed {}
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set leaf [$clock_iterm getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      error "cts: the clock net of [$inst getName] has no driver"
    }
    set leaf_buffer [$driver getInst]
    set shared 0
    foreach iterm [$leaf getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
          && ![string match spare_*_flop [[$iterm getInst] getName]]} {
        set shared 1
      }
    }
    lassign [$inst getLocation] x y
    lassign [$leaf_buffer getLocation] buffer_x buffer_y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    if {$shared || $distance <= $spare_feed_reach} {
      continue
    }
    set feed [[$leaf_buffer findITerm A] getNet]
    set name clkbuf_[string range [$inst getName] 0 end-5]
    set buffer [add_buffer $name BUFx4_ASAP7_75t_L $x $y $feed]
    $clock_iterm disconnect
    $clock_iterm connect [[$buffer findITerm Y] getNet]
    lappend fed [format "%s (%.1f um)" [$inst getName] $distance]
  }
  puts "cts: [llength $fed] spare flops fed beside them: $fed"
}

# CLOCK TREE
# A level with a trunk of its own (the top's H-tree) names the script that
# builds it, and the tree below its taps, in clock_tree_script.
repair_clock_inverters
if {[info exists clock_tree_script]} {
  source $clock_tree_script
} else {
  clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -repair_clock_nets
  feed_spare_flops
}

# PROPAGATED CLOCK
# The SDC is read again once the tree stands, so that the port delays count
# from the mean arrival at the flops. The parasitics come first because that
# mean is measured when the SDC is read.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# The arrival property brings the search up to date at the pin, which the
# path walk alone does not.
# A register on another clock gives an empty arrival.
proc clock_arrival {pin corner} {
  get_property [get_pins $pin] arrival_max_rise
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# SRAM BRANCH
# The SRAMs hang on a branch of their own from the clock port, so that the
# flop tree keeps its balance. A buffer beside the port drives the wire to
# the middle of the SRAM column, where a chain of delay buffers feeds one
# column buffer, which feeds one buffer beside each SRAM clock pin. The
# chain grows until the pins sit closest to sram_lead ahead of the mean flop
# arrival at the slow corner. The SRAM inputs need 50 ps of hold, and the
# early clock covers most of it without hold buffers on their 264 inputs.
set sram_lead 50.0
set chain_limit 12
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc sram_arrivals {corner} {
  global sram_clock_pins
  estimate_parasitics -placement
  set arrivals {}
  foreach iterm $sram_clock_pins {
    lappend arrivals [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]
  }
  return $arrivals
}

if {[llength $srams]} {
  set sram_target [expr {[mean_clock_arrival clk slow] - $sram_lead}]

  set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set port_x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - round(5 * $dbu))}]
  set port_y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - $row_height)}]
  set root [add_buffer sram_clock_root BUFx12_ASAP7_75t_L $port_x $port_y $clock_net]

  set column_x [expr {[[[lindex $srams 0] getBBox] xMax] + round($macro_keepout_x * $dbu)}]
  set pin_ys {}
  foreach iterm $sram_clock_pins {
    lappend pin_ys [[$iterm getBBox] yMin]
  }
  set column_y [expr {round(([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0)}]
  set column [add_buffer sram_clock_column BUFx8_ASAP7_75t_L $column_x $column_y [[$root findITerm Y] getNet]]

  set index 0
  foreach iterm $sram_clock_pins {
    set y [expr {min(max([[$iterm getBBox] yMin], [$core yMin]), [$core yMax] - $row_height)}]
    set leaf [add_buffer sram_clock_leaf_$index BUFx8_ASAP7_75t_L $column_x $y [[$column findITerm Y] getNet]]
    set branch [[$leaf findITerm Y] getNet]
    $iterm connect $branch
    incr index
  }

  # Each delay buffer goes in just ahead of the column buffer.
  set arrival [tcl::mathop::/ [tcl::mathop::+ {*}[sram_arrivals slow]] [llength $srams]]
  set step 0.0
  for {set count 0} {$count < $chain_limit && $sram_target - $arrival > $step / 2} {incr count} {
    set column_input [$column findITerm A]
    set feed [$column_input getNet]
    set delay [add_buffer sram_clock_delay_$count BUFx4_ASAP7_75t_L $column_x $column_y $feed]
    $column_input connect [[$delay findITerm Y] getNet]
    set last $arrival
    set arrival [tcl::mathop::/ [tcl::mathop::+ {*}[sram_arrivals slow]] [llength $srams]]
    set step [expr {$arrival - $last}]
  }
  puts "sram branch: $count delay buffers, target [format %.1f $sram_target] ps"
}
detailed_placement
estimate_parasitics -placement

# TREE REPORT
# Arrivals are the mean of early and late, at the flops' clock pins. Clock
# gates, SRAMs and partitions are no flops and are left out of the skew.
proc flop_clock_pins {} {
  global black_boxes
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && ![string match fakeram* $master] && $master ni $black_boxes} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_clock_tree {file} {
  global sram_clock_pins
  set pins [flop_clock_pins]
  set lines {}
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $pins {
      set arrival [clock_arrival [get_full_name $pin] $corner]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set mean [mean_clock_arrival clk $corner]
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%s flops %d insertion mean %.1f min %.1f max %.1f skew %.1f ps" \
      $corner [llength $arrivals] $mean $least $most [expr {$most - $least}]]
    foreach iterm $sram_clock_pins {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set arrival [clock_arrival $name $corner]
      lappend lines [format "%s sram %s arrival %.1f lead %.1f ps" \
        $corner $name $arrival [expr {$mean - $arrival}]]
    }
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# SETUP REPAIR
repair_timing -setup -setup_margin 10 -verbose

# HOLD REPAIR
# The HB delay cells are barred for placement and freed only for hold. Every
# instance that hold repair adds is counted as a hold buffer.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
if {[info exists output_hold_cells]} {
  source flow/top/geometry.tcl
  source flow/output_hold.tcl
  repair_output_hold [output_margin $hold_margin] placement
}
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7*]

set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_tree $reports_dir/cts_tree.txt

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set handle [open $reports_dir/cts_hold_buffers.txt w]
puts $handle [format "hold buffers %d area %.2f um2 of %.2f um2 cell area (%.2f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $handle

check_constraints check_setup_cts.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary \
  > $reports_dir/cts_setup_slow.txt
report_checks -path_delay max -scenes fast -group_path_count 5 -format summary \
  > $reports_dir/cts_setup_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -format summary \
  > $reports_dir/cts_hold_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format summary \
  > $reports_dir/cts_hold_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports_dir/cts_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports_dir/cts_electrical.txt
report_design_area
set lines {}
foreach corner {slow fast} {
  lappend lines [format "%s setup %.1f ps hold %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
set handle [open $reports_dir/cts_slack.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

write_db $build_dir/5_cts.odb
