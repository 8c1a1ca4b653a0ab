# Options of the place and route tool

# Bound the skew of the clock trees, which the tree builder otherwise spends on timing
# Build without the data paths: with the gate copies, a timing-driven build came out 1.1 ns later.
proc hook_cts_options {} {
  return {-max_skew 0.3 -no_timing}
}

# Count opens and rings of routed metal with the tool's wiring check, which writes its faults to the report
# A ring (Loop) joins a net to itself and opens nothing, so every other fault counts as an open.
proc hook_wiring_faults {report} {
  tee -quiet -file $report {check_wiring -verbose}
  set text [read [set channel [open $report]]]
  close $channel
  if {![regexp {check_wiring: (\d+) faults} $text -> total]} {
    error "hook_wiring_faults: no fault count in $report"
  }
  set rings [regexp -all -line {^Loop } $text]
  return [dict create opens [expr {$total - $rings}] rings $rings]
}
