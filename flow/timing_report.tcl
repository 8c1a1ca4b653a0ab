# Timing report of the placed design

# Estimate wires and write the paths, limits and a summary for this mode
estimate_parasitics -placement
set prefix $::env(FLOW_DIR)/4_place_$mode
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
check_setup -verbose > ${prefix}_check_setup.rpt
set summary [open ${prefix}.txt w]
puts $summary "mode $mode"
puts $summary "corner ss_100C_1v60"
puts $summary [format "setup_slack_ns %.3f" [worst_slack -max]]
puts $summary [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $summary [format "hold_slack_ns %.3f" [worst_slack -min]]
puts $summary [format "hold_tns_ns %.3f" [total_negative_slack -min]]
close $summary
puts [format "timing: %s setup worst slack %.3f ns TNS %.3f ns, hold worst slack %.3f ns TNS %.3f ns" $mode \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
