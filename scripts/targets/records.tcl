# RECORDS
# What the Tcl target scripts share: one record KEY VALUE LIMIT VERDICT a
# figure in out_dir, report lines appended to a file and echoed, and the end
# of a run, where every key that was not measured is recorded as failed.
proc record {key value limit ok} {
  global out_dir
  file mkdir $out_dir
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  set handle [open $out_dir/$key.txt w]
  puts $handle "$key $value $limit $verdict"
  close $handle
  puts "$verdict $key $value (limit $limit)"
  return $ok
}

proc note_to {file text} {
  set handle [open $file a]
  puts $handle $text
  close $handle
  puts $text
}

proc finish_records {label status message keys} {
  global out_dir
  if {!$status} {
    exit 0
  }
  puts "$label: $message"
  foreach key $keys {
    if {![file exists $out_dir/$key.txt]} {
      record $key none - 0
    }
  }
  exit 1
}
