set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
source flow/$level.tcl
source flow/kit.tcl
set_thread_count $::env(THREADS)

proc read_physical {} {
  global tech_lef cell_lef macro_lef block_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lef $macro_lef $block_lefs] {
    read_lef $lef
  }
}

# Both corners are loaded side by side. The SRAM's typical view stands in
# for both, and the SDC derates it. A level with hardened partitions reads
# each partition's own timing view of the corner, which lies beside its
# abstract (PARTITION_VIEWS names another folder). The stages that repair
# timing ask for the budget views (read_libraries budget): a partition named
# in the level's budget_views is then read at the fast corner from the view
# whose clock-to-output its abstract stage took down to its hold budget, so
# that the level's hold repair gives its own side of each output group at
# least the budget. Every other reader, the final reports among them, reads
# the true views.
proc read_libraries {{views true}} {
  global vt_logic macro_liberty platform black_boxes build_dir budget_views
  if {$views ni {true budget}} {
    error "read_libraries: views are true or budget, not $views"
  }
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [concat [liberty_files SS $vt_logic] $macro_liberty] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [liberty_files FF $vt_logic] $macro_liberty] {
    read_liberty -corner fast $lib
  }
  foreach name $black_boxes {
    set folder [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) \
      : "[file dirname $build_dir]/$name"}]
    foreach corner {slow fast} {
      set view $folder/${name}_$corner.lib
      if {$views eq "budget" && $corner eq "fast" && [info exists budget_views] && $name in $budget_views} {
        set view $folder/${name}_fast_budget.lib
      }
      if {![file exists $view]} {
        error "no $corner timing view of $name at $view"
      }
      read_liberty -corner $corner $view
    }
  }
}

# Every STA warning while the SDC is read is an error, so that a name that
# matches nothing stops the flow.
proc read_constraints {} {
  global place_dont_use
  foreach pattern $place_dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }

  set sdc $::env(SDC_FILE)
  if {![file exists $sdc]} {
    error "constraints file $sdc not found"
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING STA-.*$} $log]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading $sdc:\n[join $warnings \n]"
  }
}

# CLOCK PIN IN CONTEXT
# The views and the insertion beside them come from a copy of the SDC less its
# set_driving_cell, because write_timing_model counts the clock port's driving
# cell into every arc. At the top a tap buffer drives clk, and its delay counts
# in the tap's arrival, so a level that sets clock_pin_transition gives clk that
# slew in the copy. Returns the copy's path.
proc write_context_sdc {sdc path} {
  global clock_pin_transition
  set handle [open $sdc]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      if {[string match {*\\} $line]} {
        error "$sdc: a set_driving_cell continues on the next line"
      }
      continue
    }
    lappend kept $line
  }
  if {[info exists clock_pin_transition]} {
    lappend kept "set_input_transition $clock_pin_transition \[get_ports clk\]"
  }
  set handle [open $path w]
  puts $handle [join $kept \n]
  close $handle
  return $path
}

# ROUTING LAYERS
# Signals use M2 up to the level's top layer, for global and detailed
# routing alike. The global router gives the clock range to clock nets that
# drive no register, the tree's trunks and branches, and routes leaf nets
# with the signals. Clock nets start at M4, whose resistance is close to the
# M5 figure that the tree is built with, unless the level names its own
# range. The global router is given three quarters of every layer, as the
# platform does, so that the detailed router keeps room for pin access
# beside the 256-bit buses. With it the partition routes globally at 28%
# usage and without overflow.
proc set_level_routing_layers {} {
  global max_route_layer clock_route_layers
  if {![info exists clock_route_layers]} {
    set clock_route_layers M4-$max_route_layer
  }
  set_routing_layers -signal M2-$max_route_layer -clock $clock_route_layers
  set_global_routing_layer_adjustment M2-$max_route_layer 0.25
}

# The platform's layer figures, with the capacitance of M3 and M5 and the
# via resistance corrected to the partition's extraction. These bear on the
# global-route estimate alone.
proc set_parasitics_model {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  source flow/layer_rc.tcl
}

# EXTRACTION
# The technology LEF gives the cuts no resistance, and the extraction then
# counts none. The kit's via figures (setRC.tcl, in kilohms) are set on the
# cut layers first. Run 24's final SPEF lacked them, and timing on it read up
# to 0.56 ps off sign-off's own extraction at the slow corner.
proc extract_routed_parasitics {spef} {
  global platform
  set handle [open $platform/setRC.tcl]
  set cuts [regexp -all -inline {set_layer_rc -via (V\d+) -resistance (\S+)} [read $handle]]
  close $handle
  if {![llength $cuts]} {
    error "no via resistance in $platform/setRC.tcl"
  }
  foreach {match layer kilohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# An unconstrained endpoint, an unclocked register, a loop or a clock
# problem is an error. Ports without a delay are only listed, because the
# scan ports in the functional mode carry a set_max_delay bound alone.
proc check_constraints {{report check_setup.txt} {fatal 1}} {
  global reports_dir
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set errors [utl::teeStringEnd]
  utl::teeStringBegin
  check_setup -verbose -no_input_delay -no_output_delay
  set warnings [utl::teeStringEnd]

  set handle [open $reports_dir/$report w]
  puts $handle $errors
  puts $handle $warnings
  close $handle
  if {$fatal && [string trim $errors] ne ""} {
    error "check_setup is not clean, see $reports_dir/$report"
  }
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
