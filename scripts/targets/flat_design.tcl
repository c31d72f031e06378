# FLAT DESIGN
# Both final netlists linked at the top, each copy of the partition with its
# own SPEF, and the top's SDC of one mode. FLAT_BUILD names another build
# folder, and TOP_NETLIST, PORT_NETLIST, SPEF_BREMEN_RX and SPEF_RX_PORT
# other files. An empty SPEF_* reads no parasitics for that level, which only
# a development run accepts.
set flat_build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set flat_partitions {u_port0 u_port1 u_port2 u_port3}

# A final SPEF of one corner, or else the level's single one.
proc find_spef {level corner} {
  global flat_build
  set name SPEF_[string toupper $level]
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  foreach path [list $flat_build/$level/7_final_$corner.spef $flat_build/$level/7_final.spef] {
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

proc read_flat_parasitics {} {
  global top_spef port_spef flat_partitions
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  if {$port_spef ne ""} {
    foreach inst $flat_partitions {
      read_spef -path $inst $port_spef
    }
  }
}

# The kit's libraries of one corner, one corner a session, so that no view or
# latency mixes corners. The typical corner serves only figures that the
# abstract stage also writes at typical.
proc read_corner_libraries {corner} {
  uplevel #0 {source flow/kit.tcl}
  global vt_logic macro_liberty
  array set corner_library {slow SS typical TT fast FF}
  if {![info exists corner_library($corner)]} {
    error "no libraries for the corner $corner"
  }
  suppress_msg 1212
  define_corners $corner
  foreach lib [concat [liberty_files $corner_library($corner) $vt_logic] $macro_liberty] {
    read_liberty $lib
  }
}

# Reads an SDC with the clock tree built; a failure or a warning stops the
# session.
proc read_sdc_checked {sdc} {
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
}

# Loads the design for one mode and corner and hands each line worth keeping
# to the command prefix report.
proc load_flat_design {mode corner develop report {corners {slow fast}}} {
  global flat_build flat_partitions top_spef port_spef
  if {$mode ni {func shift} || $corner ni $corners} {
    error "FLAT_MODE must be func or shift and FLAT_CORNER one of [join $corners {, }]"
  }

  # INPUTS
  set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$flat_build/bremen_rx/7_final.v"}]
  set port_netlist [expr {[info exists ::env(PORT_NETLIST)] ? $::env(PORT_NETLIST) : "$flat_build/rx_port/7_final.v"}]
  set top_spef [find_spef bremen_rx $corner]
  set port_spef [find_spef rx_port $corner]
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
  {*}$report "flat timing, mode $mode, corner $corner"
  {*}$report "netlists $top_netlist $port_netlist"
  {*}$report "parasitics [expr {$top_spef eq "" ? "none" : $top_spef}],\
    [expr {$port_spef eq "" ? "none" : $port_spef}] for u_port0 to u_port3"
  if {$develop} {
    {*}$report "DEVELOPMENT RUN on the inputs given, not a sign-off figure"
  }

  read_corner_libraries $corner

  # LINK
  read_verilog $top_netlist
  read_verilog $port_netlist
  link_design bremen_rx
  set unlinked {}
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
  foreach inst $flat_partitions {
    if {[get_cells -quiet $inst] eq "" || [get_property [get_cells $inst] ref_name] ne "rx_port"} {
      error "$inst is no instance of rx_port"
    }
  }

  read_flat_parasitics

  # CONSTRAINTS
  # The top's SDC of the mode, with the clock tree built. The SRAMs sit in the
  # partitions and take the partition's own derate, because their one typical
  # view stands for every corner.
  read_sdc_checked $sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
  read_flat_parasitics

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
    {*}$report "unannotated drivers: $listed, [llength $unannotated] of them with loads"
    if {[llength $unannotated]} {
      error "[llength $unannotated] drivers with loads carry no parasitics, such as [lrange $unannotated 0 2]"
    }
  }
}
