# Options of the place and route tool

# Bound the skew of the clock trees, which the tree builder otherwise spends on timing
# Build without the data paths: with the gate copies, a timing-driven build came out 1.1 ns later.
proc hook_cts_options {} {
  return {-max_skew 0.3 -no_timing -max_sink_slew 0.15}
}

# Aim timing and repair at what sign-off reads
# With the design's clock gates the tool's own default reads late data 15% slow and coupling twice, which put
# run r7 at -5.7 ns against sign-off's -0.434 ns. A share of 1.02 without coupling read -0.498 ns there,
# and the same hold slack as sign-off. The port delays are the specification's fixed budgets, not shares
# of the period, so they stay as they are.
proc hook_timing_aim {} {
  set_signoff_aim -share 1.02 -coupling 1 -ports 0
}

# Keep the port buffers through every later repair, which sign-off's electrical check asks for
# Price 1 % of the period at 10 % of cell area (default 1.2): the core has room (62 % utilization), area is
# no target, and on run r21 the routed repair stopped at -0.97 ns with RSZ-9933, further steps costing
# more area than the default price allowed.
proc hook_repair_settings {} {
  set_opt_config -keep_port_buffers 1 -area_per_period 10
}

# Repair the routed design on extracted wires: limits, setup and hold, routing and extracting again
# after each round, and taking back a round that loses
# With -more_rounds and -all_gains a narrow miss gets further rounds, and late nets that go round and the
# clocks of late registers are mended at the end (after the clock balance of run r22: -1.0 to -0.26 ns).
proc hook_routed_repair {rules setup_margin hold_margin drc_report seconds} {
  repair_routed_timing -rounds 4 -more_rounds -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args [list -case_ports -slew_margin $::slew_margin] \
    -route_args [list -output_drc $drc_report -droute_time_limit $seconds]
}

# Repair the limits once more, without hold repair, after the test controls' case analysis is lifted
proc hook_routed_limits {rules drc_report seconds} {
  repair_routed_timing -rounds 2 -skip_hold -setup_margin 0 \
    -extract_args [list -ext_model_file $rules] -design_args [list -case_ports -slew_margin $::slew_margin] \
    -route_args [list -output_drc $drc_report -droute_time_limit $seconds]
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
