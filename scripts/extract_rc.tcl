# Extraction of a routed layout for the RC correlation

source build/tech/kit.tcl
set layout $::env(CHECK_LAYOUT)
set out_dir $::env(CHECK_OUT)
set_thread_count $::env(CHECK_THREADS)

# Keep the unit values that the flow gives the wires before routing, as it gives them
set values {}
rename set_layer_rc flow_set_layer_rc
proc set_layer_rc {args} {
  lappend ::values [concat set_layer_rc $args]
  uplevel 1 [list flow_set_layer_rc {*}$args]
}
rename set_wire_rc flow_set_wire_rc
proc set_wire_rc {args} {
  lappend ::values [concat set_wire_rc $args]
  uplevel 1 [list flow_set_wire_rc {*}$args]
}

# Read the views and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $lib_typical
foreach lib $sram_libs {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

# Write the flow's values with the units they are read in
source $rc_file
set estimate [open $out_dir/estimate.txt w]
puts $estimate "units capacitance [sta::unit_scale capacitance] resistance [sta::unit_scale resistance] distance 1e-6"
foreach line $values {
  puts $estimate $line
}
close $estimate
puts "extract_rc: [llength $values] wire settings from [file tail $rc_file]"

# Extract at the nominal corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $out_dir/nominal.spef
puts "extract_rc: $layout extracted with [file tail $::env(CHECK_RULES)]"
