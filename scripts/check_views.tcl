# Reference constraints of one mode for the view check

source build/tech/kit.tcl
set_thread_count $::env(CHECK_THREADS)
set mode $::env(CHECK_MODE)
set out_dir $::env(CHECK_OUT)

# Read the views and the final layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $lib_slow
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(CHECK_LAYOUT)

# Write what the mode's constraints set, with ideal clocks
# Without a built tree the port budgets name only their clock, so the delivered file must match this one once
# its reference pins and propagated clocks are set aside.
read_sdc constraints/$mode.sdc
write_sdc -digits 4 $out_dir/${mode}_reference.sdc
puts "check_views: wrote the $mode reference constraints"
