# Synthesis of autoharp_sbc

# Arguments: design file, ordering-queue depth, output folder, thread count
lassign $argv design_file oq_depth out_dir threads
if {$threads eq ""} {
  set threads 8
}
set_thread_count $threads

# Read the kit settings that the technology set-up wrote
source build/tech/kit.tcl

# Read the RTL file list from the design file
set handle [open $design_file r]
set design_text [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_text]} {
  error "synth: no file list in $design_file"
}
set rtl_files [regexp -all -inline {[^\s",]+} $file_text]
puts "synth: [llength $rtl_files] RTL files, OQ_DEPTH=$oq_depth"

# Libraries: the slow corner first, so that it sets the units, then the SRAM views
read_liberty $lib_slow
foreach lib $sram_libs {
  read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach lef $sram_lefs {
  read_lef -library $lef
}
set_dont_use $dont_use_logic

# Registers keep their names and polarity for sign-off's register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_bus_n rst_mem_n}

# Tie cells
set_tie_cells -high [list $tie_cell HI] -low [list $tie_cell LO]

# Sources
read_rtl -top autoharp_sbc -parameter OQ_DEPTH=$oq_depth $rtl_files
link_design autoharp_sbc

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates with a test enable, which the scan step ties to scan_en
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_1

# Build, and keep the stages for the equivalence check
file mkdir $out_dir
synthesize -stages $out_dir/stages

# Reports and netlist
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
write_register_record $out_dir/registers.txt
write_netlist $out_dir/autoharp_sbc.v
puts "synth: wrote $out_dir/autoharp_sbc.v"
