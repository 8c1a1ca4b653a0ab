# Timing of the placed design in one mode

source build/tech/kit.tcl
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# Read the views and the placed design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $lib_slow
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/4_place.odb

# Constraints of the mode and wire values
read_sdc constraints/$mode.sdc
source $rc_file
source flow/timing_report.tcl
