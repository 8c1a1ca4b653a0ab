# Placement of autoharp_sbc at the slow corner

source build/tech/kit.tcl
source flow/layout_setup.tcl
set out_dir $::env(FLOW_DIR)

# Read the views and the power grid
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $lib_slow
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $out_dir/3_pdn.odb

# Functional constraints, wire values and cell lists
read_sdc constraints/func.sdc
hook_timing_aim
hook_repair_settings
source $rc_file
set_dont_use $dont_use_repair

# Keep tie cells off their neighbours, whose poly can break npc.2 beside them
set_placement_padding -masters $tie_cell -left 1 -right 1

# Place for timing with room for buffers and routes around the macros
# The placer's own repair passes, taken while the cells still overlap, are not kept: up to run r35 they
# added 233,480 um2 (+24.9 %) of buffers and sizes, 20,154 of which stayed to the end, on wires that the
# spread placement no longer has. The repairs below work on the spread placement.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# Give every load of a constant its own tie cell beside it
# Synthesis ties each constant with one cell: in run r17 one tie cell drove the bit 6 of every write-back
# entry's next pointer through a chain of repair buffers, and that net, constant to the flow's timer,
# reached 1.24 ns of slew at sign-off.
foreach port [list $tie_cell/LO $tie_cell/HI] {
  repair_tie_fanout -separation 5 $port
}

# Stitch the scan chains by location
source flow/scan_stitch.tcl
global_placement -timing_driven -incremental -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)

# Buffer the ports, and the test controls that case analysis leaves out where they drive logic
buffer_ports
foreach port {scan_en test_mode} {
  set net [get_nets -of_objects [get_ports $port]]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -buffer_name ${port}_port_buffer -net_name ${port}_buffered
  }
}

# Repair slew, load and fanout, the scan enable's tree included, and again after legalizing
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
detailed_placement
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
detailed_placement

# Repair setup with ideal clocks, so that the tree starts from a placement that meets
# Only the functional mode is loaded here, where SCD is a don't-care, so a logic rewrite could move a
# stitched SCD pin onto another net; pins and cones are therefore kept.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.4 -skip_pin_swap
detailed_placement
check_placement

# Report timing in the functional mode
set mode func
source flow/timing_report.tcl

write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def
