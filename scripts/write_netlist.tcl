# Netlist of a layout

source build/tech/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

# Read the layout, as a database or as DEF
set layout $::env(CHECK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}

write_verilog $::env(CHECK_NETLIST)
puts "write_netlist: $layout to $::env(CHECK_NETLIST)"
