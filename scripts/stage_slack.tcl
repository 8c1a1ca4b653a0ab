# Endpoint slack of one stage's layout in both modes

source build/tech/kit.tcl
source scripts/endpoint_slack.tcl
set stage $::env(CHECK_STAGE)
set layout $::env(CHECK_LAYOUT)
set_thread_count $::env(CHECK_THREADS)

# Setup target of each stage and whether its layout has a clock tree
# Each target is the margin that the stage repairs setup to (doc/margins.rst).
set stages [dict create 4_place {0.40 0} 5_cts {0.50 1}]
if {![dict exists $stages $stage]} {
  error "stage_slack: no target for stage $stage"
}
lassign [dict get $stages $stage] target ::clock_tree_built

# Read the slow corner and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $lib_slow
foreach lib $sram_libs {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

# One scene for each mode, with the wires estimated as the flow estimates them before routing
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$mode.sdc
  define_scene $mode -mode $mode -liberty [concat [list $lib_slow] $sram_libs]
}
source $rc_file
estimate_parasitics -placement

# Write both lists into one file
set list_name $::env(CHECK_OUT)/$stage.txt
file delete $list_name
foreach mode {func shift} {
  write_endpoint_slack $list_name $stage $mode $target $mode
}
