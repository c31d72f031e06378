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

source scripts/targets/records.tcl

proc note {text} {
  global excerpt
  note_to $excerpt $text
}

source scripts/targets/flat_design.tcl

set status [catch {
  sta::set_thread_count $threads
  load_flat_design $mode $corner $develop note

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

finish_records flat $status $message [list $setup_key $hold_key]
