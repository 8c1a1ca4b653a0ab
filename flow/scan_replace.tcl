# Scan flop replacement

source build/tech/kit.tcl
set out_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# Read the views and the floorplan
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $lib_slow
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $out_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_replace: the port scan_en drives no net"
}

# Swap each flop for its scan twin under the same name, with the same nets; SCD holds Q until the chains are stitched
set swapped 0
set by_master {}
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_twin($plain)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set output [dict get $connections Q]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($plain)] $name]
  foreach {pin net} $connections {
    set iterm [$twin findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_replace: $scan_twin($plain) has no pin $pin"
    }
    $iterm connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect $output
  dict incr by_master $scan_twin($plain)
  incr swapped
}
puts "scan_replace: $swapped flops swapped"
dict for {master count} $by_master {
  puts "scan_replace:   $master $count"
}

# Check that every register is now a scan flop and every clock gate shifts with scan_en
set plain_left 0
set gates 0
set gates_tied 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists scan_twin($master)]} {
    incr plain_left
  }
  if {[string match *sdlclkp* $master]} {
    incr gates
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable connect $scan_enable
      incr gates_tied
    }
  }
}
if {$plain_left > 0} {
  error "scan_replace: $plain_left plain flops left"
}
puts "scan_replace: $gates clock gates, $gates_tied of them newly tied to scan_en"

# Starting utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "scan_replace: cells and taps %.0f um2, macros %.0f um2, core %.0f um2, starting utilization %.2f%%" \
  $cell_area $macro_area $core_area $utilization]
set report [open $out_dir/2_scan_utilization.txt w]
puts $report [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.3f" \
  $cell_area $macro_area $core_area $utilization]
close $report

write_db $out_dir/2_scan.odb
write_def $out_dir/2_scan.def
