# Routing of autoharp_sbc

source build/tech/kit.tcl
source flow/layout_setup.tcl
set out_dir $::env(FLOW_DIR)

# Read the clock tree stage, both modes at both corners
read_views
read_db $out_dir/5_cts.odb
set ::clock_tree_built 1
read_modes
source $rc_file
set_dont_use $dont_use_logic
set_placement_padding -masters $tie_cell -left 1 -right 1

# Keep signals and clocks on met1 to met4, with global routing capacity cut here so that placement never saw it
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

# Route globally; overflow stops the stage before detailed routing
proc route_globally {report} {
  if {[catch {global_route -congestion_report_file $::out_dir/$report {*}[hook_route_options]} message]} {
    write_db $::out_dir/6_1_grt_failed.odb
    error "route: global routing overflowed: $message"
  }
}
route_globally 6_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_1_grt_before_repair

# Repair on global routes with this stage's margins
set setup_margin 0.05
set hold_margin 0.05
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/6_1_congestion_repair.rpt

# Protect long nets against antenna faults before the detailed route
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement
estimate_parasitics -global_routing
report_stage 6_1_grt
write_db $out_dir/6_1_grt.odb

# Fill the free rows with decap, and the gaps too narrow for it with filler, ahead of the detailed route
filler_placement [concat {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3} [lsort -decreasing $fill_cells]]
global_connect

# Route in detail; the time limit stops a route that does not converge
set route_seconds [expr {[info exists ::env(ROUTE_SECONDS)] ? $::env(ROUTE_SECONDS) : 3600}]
detailed_route -output_drc $out_dir/6_2_route_drc.rpt -droute_time_limit $route_seconds -verbose 1
write_db $out_dir/6_2_route.odb

# Check placement without the tie cells' padding, which the decap and filler beside them take up
set_placement_padding -masters $tie_cell -left 0 -right 0
check_placement

# Count what is left: router markers and antenna faults
set markers 0
if {[file exists $out_dir/6_2_route_drc.rpt]} {
  set handle [open $out_dir/6_2_route_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $out_dir/6_final_antenna.rpt]
puts "route: $markers router markers, $antennas antenna violations"

# Write the layout before extraction, which drops the router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

# Extract both corners with the kit's rules and time every scene
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {rules scenes} {max {func_slow shift_slow} min {func_fast shift_fast}} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $out_dir/6_final_$rules.spef
  foreach scene $scenes {
    read_spef -corner $scene $out_dir/6_final_$rules.spef
  }
}
report_stage 6_final
report_route_checks $out_dir/6_final
set handle [open $out_dir/6_final.txt a]
puts $handle "router_markers $markers\nantenna_violations $antennas"
close $handle
