# Endpoint slack lists for the stage-margin rule

# Append the worst late slack (setup, recovery or gating) of every timed endpoint in one mode to a list,
# with the stage's target
proc write_endpoint_slack {file_name stage mode target_ns {scenes {}}} {
  set options [list -path_delay max -group_path_count 1000000000]
  if {$scenes ne {}} {
    lappend options -scenes $scenes
  }
  set worst [dict create]
  foreach end [find_timing_paths {*}$options] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  set met 0
  dict for {pin slack} $worst {
    if {$slack >= $target_ns} {
      incr met
    }
  }
  set list_file [open $file_name a]
  puts $list_file [join [list mode $stage $mode $target_ns [dict size $worst]] \t]
  dict for {pin slack} $worst {
    puts $list_file [join [list slack $pin [format %.4f $slack]] \t]
  }
  close $list_file
  puts [format "endpoint_slack: %s %s, %d endpoints, %d at or above the target of %.3f ns" \
    $stage $mode [dict size $worst] $met $target_ns]
}
