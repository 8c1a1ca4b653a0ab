# Hand-off views of autoharp_sbc

source build/tech/kit.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)
set view_dir $out_dir/views
file mkdir $view_dir
set view $::env(VIEW)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
array set corner_lib [list ss_100C_1v60 $lib_slow tt_025C_1v80 $lib_typical ff_n40C_1v95 $lib_fast]
array set corner_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# Read the technology and the routed layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

# Abstract and netlists, which need no timing
# The netlists are written from the final database, as is the one that equivalence and LVS judge.
if {$view eq "layout"} {
  read_db $out_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/autoharp_sbc.lef
  write_verilog $view_dir/autoharp_sbc.v
  write_verilog -include_pwr_gnd $view_dir/autoharp_sbc_pg.v
  puts "views: wrote the LEF abstract and both netlists to $view_dir"
  exit
}

# Parasitics at the slow, typical and fast rule sets
if {$view eq "spef"} {
  read_db $out_dir/6_final.odb
  foreach rules {max nom min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $view_dir/autoharp_sbc_$rules.spef
    puts "views: wrote the $rules parasitics"
  }
  exit
}

# Read one corner's cells, the layout and its parasitics, with the tree built
set mode $::env(MODE)
set corner [expr {$view eq "sdc" ? "ss_100C_1v60" : $::env(CORNER)}]
read_liberty $corner_lib($corner)
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $out_dir/6_final.odb
read_spef $view_dir/autoharp_sbc_$corner_rules($corner).spef
set ::clock_tree_built 1

# Constraints of one mode with the port budgets resolved at the slow corner
# The mode's file sources a helper of this machine, so the written file carries its results instead.
if {$view eq "sdc"} {
  read_sdc constraints/$mode.sdc
  write_sdc -digits 4 $view_dir/autoharp_sbc_$mode.sdc
  puts "views: wrote the $mode constraints"
  exit
}

# Drop the driving cells from a copy of the delivered constraints
# A driving cell on the clock port would be counted into every arc of the model, and the top has its own drivers.
set handle [open $view_dir/autoharp_sbc_$mode.sdc]
set text [string map [list "\\\n" ""] [read $handle]]
close $handle
set work_dir $out_dir/views_work
file mkdir $work_dir
set undriven $work_dir/autoharp_sbc_${mode}_undriven.sdc
set handle [open $undriven w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $handle $line
  }
}
close $handle

# Timing model of one mode at one corner, with only that corner loaded
read_sdc $undriven
write_timing_model -library_name autoharp_sbc_${mode}_$corner -cell_name autoharp_sbc $view_dir/autoharp_sbc_${mode}_$corner.lib
puts "views: wrote the $mode timing model at $corner"
