# Hand-off views of autoharp_sbc

source build/tech/kit.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)
set view_dir $out_dir/views
file mkdir $view_dir
set view $::env(VIEW)

# Read the technology and the routed layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

# Write the abstract, netlist and constraints, which need no timing corner
if {$view eq "layout"} {
  read_liberty $lib_slow
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_db $out_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/autoharp_sbc.lef
  write_verilog $view_dir/autoharp_sbc.v
  foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc $view_dir/autoharp_sbc_$mode.sdc
  }
  file copy -force $out_dir/6_final_max.spef $view_dir/autoharp_sbc_max.spef
  file copy -force $out_dir/6_final_min.spef $view_dir/autoharp_sbc_min.spef
  puts "views: wrote LEF, netlist, SDC and SPEF to $view_dir"
  exit
}

# Write one corner's timing model with only that corner loaded, so that no other corner's delays leak into it
array set corner_lib [list slow $lib_slow typical $lib_typical fast $lib_fast]
array set corner_name {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
array set corner_rules {slow max typical nom fast min}
read_liberty $corner_lib($view)
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $out_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner_rules($view).calibre
write_spef $view_dir/autoharp_sbc_$corner_name($view).spef
read_spef $view_dir/autoharp_sbc_$corner_name($view).spef
write_timing_model -library_name autoharp_sbc_$corner_name($view) $view_dir/autoharp_sbc_$corner_name($view).lib
puts "views: wrote the $corner_name($view) timing model"
