# Route gate reports of a finished route

source build/tech/kit.tcl
source flow/layout_setup.tcl
set flow_dir $::env(FLOW_DIR)

# Read the final layout, both modes at both corners, with the flow's extraction
read_views
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_modes
foreach {rules scenes} {max {func_slow shift_slow} min {func_fast shift_fast}} {
  foreach scene $scenes {
    read_spef -corner $scene $flow_dir/6_final_$rules.spef
  }
}

# Write the reports beside the other checks
file mkdir $::env(CHECK_OUT)
report_route_checks $::env(CHECK_OUT)/6_final
puts "route_reports: $::env(CHECK_OUT)/6_final_checks.txt"
