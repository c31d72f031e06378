if {![info exists ::env(FLAT_MODE)] || ![info exists ::env(FLAT_CORNER)]} {
  puts "flat: set FLAT_MODE and FLAT_CORNER"
  exit 1
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir [expr {[info exists ::env(TARGETS_DIR)] ? $::env(TARGETS_DIR) : "build/targets/flat"}]
set develop [expr {[info exists ::env(FLAT_DEVELOP)] && $::env(FLAT_DEVELOP)}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set setup_key flat_setup_${mode}_${corner}_ps
set hold_key flat_hold_${mode}_${corner}_ps
set excerpt $out_dir/${mode}_$corner.rpt

file mkdir $out_dir
file delete $out_dir/$setup_key.txt $out_dir/$hold_key.txt $excerpt

proc record {key value limit ok} {
  global out_dir
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  set handle [open $out_dir/$key.txt w]
  puts $handle "$key $value $limit $verdict"
  close $handle
  puts "$verdict $key $value (limit $limit)"
  return $ok
}

proc note {text} {
  global excerpt
  set handle [open $excerpt a]
  puts $handle $text
  close $handle
  puts $text
}

# A final SPEF of one corner, or else the level's single one.
proc find_spef {level} {
  global corner
  set name SPEF_[string toupper $level]
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  foreach path [list build/$level/7_final_$corner.spef build/$level/7_final.spef] {
    if {[file exists $path]} {
      return $path
    }
  }
  return ""
}

proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "the annotation report names $name, which is no pin or port"
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs]}]
}

set status [catch {
  if {$mode ni {func shift} || $corner ni {slow fast}} {
    error "FLAT_MODE must be func or shift and FLAT_CORNER slow or fast"
  }
  sta::set_thread_count $threads

  # INPUTS
  set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/bremen_rx/7_final.v"}]
  set port_netlist [expr {[info exists ::env(PORT_NETLIST)] ? $::env(PORT_NETLIST) : "build/rx_port/7_final.v"}]
  set top_spef [find_spef bremen_rx]
  set port_spef [find_spef rx_port]
  set sdc constraints/bremen_rx_$mode.sdc
  foreach path [list $top_netlist $port_netlist $sdc] {
    if {![file exists $path]} {
      error "no file $path"
    }
  }
  foreach path [list $top_spef $port_spef] level {bremen_rx rx_port} {
    if {$path eq ""} {
      if {!$develop} {
        error "no final SPEF of $level for the $corner corner"
      }
    } elseif {![file exists $path]} {
      error "no file $path"
    }
  }
  note "flat timing, mode $mode, corner $corner"
  note "netlists $top_netlist $port_netlist"
  note "parasitics [expr {$top_spef eq "" ? "none" : $top_spef}], [expr {$port_spef eq "" ? "none" : $port_spef}] for u_port0 to u_port3"
  if {$develop} {
    note "DEVELOPMENT RUN on the inputs given, not a sign-off figure"
  }

  # LIBRARIES
  # One corner a session, so that no view or latency mixes corners.
  source flow/kit.tcl
  array set corner_library {slow SS fast FF}
  suppress_msg 1212
  define_corners $corner
  foreach lib [concat [liberty_files $corner_library($corner) $vt_logic] $macro_liberty] {
    read_liberty $lib
  }

  # LINK
  read_verilog $top_netlist
  read_verilog $port_netlist
  link_design bremen_rx
  set unlinked {}
  set partitions 0
  set leaves [sta::leaf_instance_iterator]
  while {[$leaves has_next]} {
    set inst [$leaves next]
    if {[$inst liberty_cell] eq "NULL"} {
      lappend unlinked [get_full_name $inst]
    }
  }
  $leaves finish
  if {[llength $unlinked]} {
    error "[llength $unlinked] instances have no timing view, such as [lrange $unlinked 0 2]"
  }
  foreach inst {u_port0 u_port1 u_port2 u_port3} {
    if {[get_cells -quiet $inst] eq "" || [get_property [get_cells $inst] ref_name] ne "rx_port"} {
      error "$inst is no instance of rx_port"
    }
  }

  # PARASITICS
  proc read_parasitics {} {
    global top_spef port_spef
    if {$top_spef ne ""} {
      read_spef $top_spef
    }
    if {$port_spef ne ""} {
      foreach inst {u_port0 u_port1 u_port2 u_port3} {
        read_spef -path $inst $port_spef
      }
    }
  }
  read_parasitics

  # CONSTRAINTS
  # The top's SDC of the mode, with the clock tree built. The SRAMs sit in the
  # partitions and take the partition's own derate, because their one typical
  # view stands for every corner.
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^Warning:.*$} $log]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading $sdc: [lindex $warnings 0]"
  }
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
  read_parasitics

  # Every driver with a load must carry parasitics. Drivers without one
  # (dummy clock loads, unread inputs) have no wire to extract.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {$top_spef ne "" && $port_spef ne ""} {
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
      error "unread parasitic annotation report: [string range $annotation 0 200]"
    }
    set unannotated {}
    foreach line [split $annotation \n] {
      if {[regexp {^ (\S+)$} $line -> name] && [load_count $name]} {
        lappend unannotated $name
      }
    }
    note "unannotated drivers: $listed, [llength $unannotated] of them with loads"
    if {[llength $unannotated]} {
      error "[llength $unannotated] drivers with loads carry no parasitics, such as [lrange $unannotated 0 2]"
    }
  }

  # TIMING
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  note [format "worst setup slack %.1f ps, total %.1f ps" $setup [total_negative_slack -max]]
  note [format "worst hold slack %.1f ps, total %.1f ps" $hold [total_negative_slack -min]]
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end >> $excerpt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $excerpt
  report_checks -path_delay max -format full_clock_expanded -digits 1 >> $excerpt
  report_checks -path_delay min -format full_clock_expanded -digits 1 >> $excerpt

  set ok [record $setup_key [format %.1f $setup] ">=0" [expr {$setup >= 0}]]
  set ok [expr {[record $hold_key [format %.1f $hold] ">=0" [expr {$hold >= 0}]] && $ok}]
  if {$develop} {
    puts "flat: development run, which never passes"
    exit 1
  }
  if {!$ok} {
    error "negative slack"
  }
} message]

if {$status} {
  puts "flat: $message"
  foreach key [list $setup_key $hold_key] {
    if {![file exists $out_dir/$key.txt]} {
      record $key none - 0
    }
  }
  exit 1
}
exit 0
