yosys -import

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source flow/$level.tcl
source flow/kit.tcl

# LIBRARIES
# Every cell is read as a black box, so that instances of the kit's cells and
# macros in the wrappers resolve. Only the slow corner is used for mapping.
foreach lib [concat [liberty_files SS $vt_logic] $macro_liberty] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
set slang_args [list --top $top --keep-hierarchy --ignore-assertions --threads $::env(THREADS)]
foreach module [concat clock_gate $black_boxes] {
  lappend slang_args --blackboxed-module $module
}
foreach module $macro_masters {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# CLOCK GATES
techmap -map flow/clock_gate_map.v t:clock_gate

# SYNCHRONIZERS
# Flops of the reset and crossing synchronizers are mapped to single-bit
# cells and named before flattening, so that the scan swap can leave them
# plain. Later mapping would give them private names again. Modules are
# uniquified by now, so each appears as NAME$PATH.
set modules [tee -q -s result.string ls]
set synchronizers {}
foreach module {reset_sync sync_cell} {
  if {[regexp -line "^\\s+$module\$" $modules]} {
    lappend synchronizers $module
  }
  if {[regexp -line "^\\s+$module\\\$" $modules]} {
    lappend synchronizers "$module\$*"
  }
}
foreach module $synchronizers {
  simplemap "$module/t:\$*dff"
  yosys rename -wire -suffix _noscan "$module/t:\$_*DFF*"
}

# SEPARATE MAPPING
# The credit counters' final select is mapped by ABC apart from the adders
# ahead of it and flattened after. ABC sees every input arrive at once, and
# in one cone it moved the late debit and restore back through the adder.
set separate [expr {[regexp -line {^\s+credit_select} $modules] ? {credit_select*} : {}}]
if {[llength $separate]} {
  setattr -mod -set keep_hierarchy 1 {*}$separate
}

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# MAPPING
dfflibmap -liberty [lindex [liberty_files SS [lindex $vt_logic 0] {SEQ}] 0] {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$vt_suffix([lindex $vt_logic 0])"
puts $handle "set_load 3.898"
close $handle

set abc_args [list -script flow/abc.script -D $clock_period_ps -constr $constraints]
foreach lib [liberty_files SS $vt_abc] {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use_args
if {[llength $separate]} {
  setattr -mod -unset keep_hierarchy {*}$separate
  flatten
}

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS
set stat_args {}
foreach lib [concat [liberty_files SS $vt_logic] $macro_liberty] {
  lappend stat_args -liberty $lib
}
tee -q -o $build_dir/reports/synth_stat.txt stat {*}$stat_args
tee -q -o $build_dir/reports/synth_check.txt check

# Cells, cells without buffers and area, macros aside
set cells 0
set buffers 0
set flops 0
set gates 0
set fast 0
set area 0.0
set handle [open $build_dir/reports/synth_stat.txt]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\S+)$} $line -> count cell_area cell]} {
    continue
  }
  incr cells $count
  set area [expr {$area + $cell_area}]
  switch -glob $cell {
    BUF* {incr buffers $count}
    DFF* {incr flops $count}
    ICG* {incr gates $count}
  }
  if {[string match *_SL $cell]} {
    incr fast $count
  }
}
close $handle
set handle [open $build_dir/reports/synth_summary.txt w]
puts $handle [format "%-24s %10d" cells $cells]
puts $handle [format "%-24s %10d" "cells without buffers" [expr {$cells - $buffers}]]
puts $handle [format "%-24s %10d" flops $flops]
puts $handle [format "%-24s %10d" "clock gates" $gates]
puts $handle [format "%-24s %10d" "SLVT cells" $fast]
puts $handle [format "%-24s %10.1f" "cell area um2" $area]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
