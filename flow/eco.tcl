# Routed repair and finish of autoharp_sbc

source build/tech/kit.tcl
source flow/layout_setup.tcl
set out_dir $::env(FLOW_DIR)

# Read the routed design, both modes at both corners
read_views
read_db $out_dir/6_2_route.odb
set ::clock_tree_built 1
read_modes
source $rc_file
hook_repair_settings
set_dont_use $dont_use_repair
set_routing_layers -signal met1-met4 -clock met1-met4
set block [ord::get_db_block]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set route_seconds [expr {[info exists ::env(ROUTE_SECONDS)] ? $::env(ROUTE_SECONDS) : 3600}]
file delete -force $out_dir/6_3_eco_drc.rpt

# Keep the tie cell and and2_0 one site from their neighbours, whose npc shapes break npc.2 beside them
# (run r13: and2_0 next to buf_1). Legalize with that padding, and route again what moved.
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 1 -right 1

# Cell locations, and the nets of the cells that moved since, with some more nets, to be routed again
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}
proc unroute_moved {places extra_nets} {
  set moved 0
  set nets [dict create]
  foreach net $extra_nets {
    dict set nets [$net getName] $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] eq [$inst getLocation]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list $moved [dict size $nets]]
}

set places [cell_places]
global_route -start_incremental
detailed_placement
lassign [unroute_moved $places {}] moved rerouted
global_route -end_incremental
puts "eco: $moved cells moved for npc spacing, $rerouted nets to route again"
if {$moved > 0} {
  detailed_route -output_drc $out_dir/6_3_eco_drc.rpt -droute_time_limit $route_seconds -verbose 1
}

# Balance the clk_bus taps on extracted wires (flow/clock_balance.tcl), and route what changed
source flow/clock_balance.tcl
set places [cell_places]
global_route -start_incremental
set balanced [balance_clock_taps $rules_dir/rules.openrcx.sky130A.max.calibre $out_dir/6_3_balance.spef \
  sky130_fd_sc_hd__clkbuf_8]
detailed_placement
balance_keep
lassign [unroute_moved $places $balanced] moved rerouted
global_route -end_incremental
puts "eco: $moved cells placed or moved for the clock balance, $rerouted nets to route again"
if {$rerouted > 0} {
  detailed_route -output_drc $out_dir/6_3_eco_drc.rpt -droute_time_limit $route_seconds -verbose 1
}
balance_report $rules_dir/rules.openrcx.sky130A.max.calibre $out_dir/6_3_balance.spef

# Repair the slew behind the test controls, which case analysis hides from the timer, then restore it
# This comes first: run r18 repaired it last, and the round it kept took setup in func from -0.65 to -1.12 ns.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
hook_routed_limits $rules_dir/rules.openrcx.sky130A.max.calibre $out_dir/6_3_eco_drc.rpt $route_seconds
read_modes

# Repair slew, setup and hold on extracted wires of the slow rules, routing each round's changes
# The margins cover the fast corner's smaller capacitance, which this repair does not extract.
hook_routed_repair $rules_dir/rules.openrcx.sky130A.max.calibre 0.05 0.05 $out_dir/6_3_eco_drc.rpt $route_seconds
report_stage 6_3_eco

# Fill the padding sites with fill_1, the free rows with decap, and the gaps too narrow for it with filler
source flow/fill.tcl
fill_beside [list $tie_cell sky130_fd_sc_hd__and2_0] sky130_fd_sc_hd__fill_1
filler_placement [concat {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3} [lsort -decreasing $fill_cells]]
global_connect

# Check placement without the padding, which fill cells beside those cells take up
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 0 -right 0
check_placement

# Count what is left: router markers of the last route and antenna faults
set drc_report $out_dir/6_3_eco_drc.rpt
if {![file exists $drc_report]} {
  set drc_report $out_dir/6_2_route_drc.rpt
}
if {![file exists $drc_report]} {
  error "eco: no violation report of the detailed router"
}
file copy -force $drc_report $out_dir/6_final_drc.rpt
set handle [open $drc_report r]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $out_dir/6_final_antenna.rpt]
puts "route: $markers router markers, $antennas antenna violations"

# Write the layout before extraction
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

# Extract both corners with the kit's rules and time every scene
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
