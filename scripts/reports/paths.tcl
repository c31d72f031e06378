package require json

# PATHS
# What the boundary and port group reports share: times in ps, the worst
# timed path of a selection as the dict of sta's JSON report, and the
# partition's port groups.
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The worst path of one selection and check, or an empty string where no path
# is timed. A line ahead of the report other than a warning, or a path without
# its main fields, stops the report.
proc path_of {name check selection} {
  set min_max [expr {$check eq "setup" ? "max" : "min"}]
  sta::redirect_string_begin
  set failed [catch {report_checks -path_delay $min_max {*}$selection -group_path_count 1 \
    -endpoint_path_count 1 -format json} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "$name $check: $message"
  }
  set start [string first "\{\"checks\"" $text]
  if {$start < 0} {
    error "$name $check: no path report in: [string range $text 0 200]"
  }
  foreach line [split [string range $text 0 [expr {$start - 1}]] \n] {
    if {[string trim $line] ne "" && ![string match Warning* $line]} {
      error "$name $check: unread line ahead of the path report: $line"
    }
  }
  set checks [dict get [json::json2dict [string range $text $start end]] checks]
  if {![llength $checks]} {
    return ""
  }
  if {[llength $checks] != 1} {
    error "$name $check: [llength $checks] paths where one was asked for"
  }
  set path [lindex $checks 0]
  foreach key {startpoint endpoint slack source_path data_arrival_time} {
    if {![dict exists $path $key]} {
      error "$name $check: the path has no $key"
    }
  }
  return $path
}

# The partition's port groups: name, direction and pin patterns. Every port
# of rx_port but its clock and the scan controls is in one group.
set port_groups [list \
  PHY input {phy_*} \
  "crossbar beats" output {xbar_data* xbar_valid xbar_first xbar_last xbar_vc* xbar_cancel} \
  "credit count" input {xbar_credit_count*} \
  "ACK, NAK, credits" output {tx_*} \
  configuration input {cfg_*} \
  status output {sts_*} \
  reset input {rst_n} \
  "scan in" input {scan_in*} \
  "scan out" output {scan_out*}]
