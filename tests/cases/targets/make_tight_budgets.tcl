lassign $argv table copy
source $table

# Every budget 100 ps tighter: the latest time 100 ps less, the earliest 100
# ps more.
set handle [open $copy w]
puts $handle "set partition_budgets \{"
foreach group_budget $partition_budgets {
  lassign $group_budget name direction patterns latest earliest
  puts $handle "  [list [list $name $direction $patterns [expr {$latest - 100}] [expr {$earliest + 100}]]]"
}
puts $handle "\}"
puts $handle [list set budget_allowance $budget_allowance]
puts $handle [list set unread_partition_inputs $unread_partition_inputs]
close $handle
