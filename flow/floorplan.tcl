# Floorplan of autoharp_sbc

source build/tech/kit.tcl
set out_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# Read the views and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $lib_slow
foreach lib $sram_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design autoharp_sbc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Find the macros by master and sort them into their slots
set tag_master sky130_sram_1kbyte_1rw1r_32x256_8
set line_master sky130_sram_2kbyte_1rw1r_32x512_8
array set tag_bank {}
array set line_macro {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq $tag_master} {
    if {![regexp {bank(?:_|\\?\[)(\d+)} $name -> bank]} {
      error "floorplan: tag macro $name has no bank number"
    }
    set tag_bank($bank) $inst
  } elseif {[$master getName] eq $line_master} {
    if {[regexp {fill} $name]} {
      set buffer fill
    } elseif {[regexp {writeback} $name]} {
      set buffer writeback
    } else {
      error "floorplan: line macro $name is in neither buffer"
    }
    if {[regexp {_lo([./]|$)} $name]} {
      set half lo
    } elseif {[regexp {_hi([./]|$)} $name]} {
      set half hi
    } else {
      error "floorplan: line macro $name is neither half"
    }
    set line_macro($buffer.$half) $inst
  } else {
    error "floorplan: unexpected macro $name ([$master getName])"
  }
}
if {[array size tag_bank] != 8 || [array size line_macro] != 4} {
  error "floorplan: found [array size tag_bank] tag macros and [array size line_macro] line macros, expected 8 and 4"
}

# Macro sizes from their LEF
set tag_width [expr {[[$db findMaster $tag_master] getWidth] / double($dbu)}]
set tag_height [expr {[[$db findMaster $tag_master] getHeight] / double($dbu)}]
set line_width [expr {[[$db findMaster $line_master] getWidth] / double($dbu)}]
set line_height [expr {[[$db findMaster $line_master] getHeight] / double($dbu)}]

# Floorplan rules
set utilization 0.55
set channel 60.0
set edge_margin 40.0
set north_band 60.0
set keep_out 10.0
set grid_step 6.9
set grid_offset 0.8
foreach lib [$db getLibs] {
  if {[set site_object [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set tap_distance 14.0

# Sum cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set blocked_area [expr {$blocked_area + ($width + 2 * $keep_out) * ($height + 2 * $keep_out)}]
    continue
  }
  if {[info exists scan_twin([$master getName])]} {
    set twin [$db findMaster $scan_twin([$master getName])]
    set width [expr {[$twin getWidth] / double($dbu)}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

# Core outline held from RTL freeze: 6,506 sites by 822 rows
set core_sites 6506
set core_rows 822
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set row_span [expr {4 * $line_width + 3 * $channel}]
if {$core_width < $row_span + 2 * $edge_margin || $core_width >= $row_span + 2 * $edge_margin + $site_width} {
  error "floorplan: core width $core_width um does not fit the buffer row of $row_span um and its margins"
}

# Starting utilization of this netlist, with every flop counted as its scan twin
set tap_width [expr {[[$db findMaster $tap_cell] getWidth] / double($dbu)}]
set tap_share [expr {$tap_width / (2 * $tap_distance)}]
set start_utilization [expr {($cell_area + $macro_area - $tap_share * $blocked_area) / ($core_width * $core_height) + $tap_share}]
puts [format "floorplan: cells %.0f um2 (scan flops), macros %.0f um2, core %.2f x %.2f um, aspect %.3f, utilization %.1f%% (aim %.0f%%)" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100 * $start_utilization}] [expr {100 * $utilization}]]

# Die with a margin of whole sites and rows around the core
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_file

# Macro tops sit 0.8 um above a 6.9 um grid line, which routes cleanly into the SRAM pins
proc top_at_or_above {y} {
  return [expr {[snap_up [expr {$y - $::grid_offset}] $::grid_step] + $::grid_offset}]
}
proc top_at_or_below {y} {
  return [expr {[snap_down [expr {$y - $::grid_offset}] $::grid_step] + $::grid_offset}]
}

# Buffer row along the south edge
set line_top [top_at_or_above [expr {$core_y0 + $edge_margin + $line_height}]]
set line_y [expr {$line_top - $line_height}]

# Top tag row under the north band
set upper_top [top_at_or_below [expr {$core_y1 - $north_band}]]
set upper_y [expr {$upper_top - $tag_height}]

# Bottom tag row splits the rest between the central band (three fifths) and the data-phase band
set free [expr {$upper_y - $line_top - $tag_height}]
set lower_top [top_at_or_below [expr {$upper_y - 0.6 * $free}]]
set lower_y [expr {$lower_top - $tag_height}]
if {$upper_y - $lower_top < $channel || $lower_y - $line_top < $channel} {
  error "floorplan: bands between the macro rows are under $channel um"
}

# Place one macro on the manufacturing grid
proc place_one {inst x y orient} {
  set x [expr {round($x * 200) / 200.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Buffer row: FB.lo FB.hi WB.lo WB.hi, clock pins of the outer pair facing inward
set line_x [expr {$core_x0 + ($core_width - $row_span) / 2}]
set column 0
foreach {slot orient} {fill.lo MY fill.hi R0 writeback.lo MX writeback.hi R180} {
  place_one $line_macro($slot) [expr {$line_x + $column * ($line_width + $channel)}] $line_y $orient
  incr column
}

# Tag rows: cores 0 and 2 above the central band, cores 1 and 3 below, read ports facing it
set tag_span [expr {4 * $tag_width + 3 * $channel}]
set tag_x [expr {$core_x0 + ($core_width - $tag_span) / 2}]
set column 0
foreach bank {0 1 4 5} {
  place_one $tag_bank($bank) [expr {$tag_x + $column * ($tag_width + $channel)}] $upper_y MX
  incr column
}
set column 0
foreach bank {2 3 6 7} {
  place_one $tag_bank($bank) [expr {$tag_x + $column * ($tag_width + $channel)}] $lower_y R0
  incr column
}

# Soft blockages keep logic out of the channels between macros of a row
proc block_channel {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $blockage setSoft
}
for {set column 1} {$column < 4} {incr column} {
  set x1 [expr {$line_x + $column * ($line_width + $channel)}]
  block_channel [expr {$x1 - $channel}] $line_y $x1 $line_top
  set x1 [expr {$tag_x + $column * ($tag_width + $channel)}]
  block_channel [expr {$x1 - $channel}] $upper_y $x1 $upper_top
  block_channel [expr {$x1 - $channel}] $lower_y $x1 $lower_top
}

# Soft blockages keep logic off the outer top corners of the lower tag row
# Wires between the side strips and the central band turn round these corners: runs r48 and r49 left all
# their 63 and 54 router markers within 150 um of tag bank 2's north-west corner.
set corner_reach 80.0
set corner_along 150.0
set corner_west [$tag_bank(2) getBBox]
set corner_east [$tag_bank(7) getBBox]
set west_x [expr {[$corner_west xMin] / double($dbu)}]
set east_x [expr {[$corner_east xMax] / double($dbu)}]
block_channel [expr {$west_x - $keep_out - $corner_reach}] [expr {$lower_top + $keep_out}] \
  [expr {$west_x + $corner_along}] [expr {$lower_top + $keep_out + $corner_reach}]
block_channel [expr {$west_x - $keep_out - $corner_reach}] [expr {$lower_top - $corner_along}] \
  [expr {$west_x - $keep_out}] [expr {$lower_top + $keep_out}]
block_channel [expr {$east_x - $corner_along}] [expr {$lower_top + $keep_out}] \
  [expr {$east_x + $keep_out + $corner_reach}] [expr {$lower_top + $keep_out + $corner_reach}]
block_channel [expr {$east_x + $keep_out}] [expr {$lower_top - $corner_along}] \
  [expr {$east_x + $keep_out + $corner_reach}] [expr {$lower_top + $keep_out}]

# Signal layers
set_routing_layers -signal met1-met4 -clock met1-met4

# Pins: cores 0 and 1 west, 2 and 3 east, above the buffer row; memory port south; the rest north
proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_name $port}]
}
set side_low [expr {$line_top + $channel}]
set side_high [expr {$die_y1 - $north_band}]
set side_middle [expr {($side_low + $side_high) / 2}]
set_io_pin_constraint -pin_names [port_names core0_*] -region left:$side_middle-$side_high
set_io_pin_constraint -pin_names [port_names core1_*] -region left:$side_low-$side_middle
set_io_pin_constraint -pin_names [port_names core2_*] -region right:$side_middle-$side_high
set_io_pin_constraint -pin_names [port_names core3_*] -region right:$side_low-$side_middle

# Reads come in under the fill buffer, writes leave under the writeback buffer
set die_middle [expr {$die_x1 / 2}]
set_io_pin_constraint -pin_names [port_names {mem_ar* mem_r*}] -region bottom:$edge_margin-$die_middle
set_io_pin_constraint -pin_names [port_names {mem_aw* mem_w* mem_b*}] -region bottom:$die_middle-[expr {$die_x1 - $edge_margin}]

# Clocks at the north centre, test and status beside them
set north_pins [port_names {rst_* scan_* test_mode status_*}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$die_middle - 400}]-[expr {$die_middle + 400}]
place_pin -pin_name clk_bus -layer met2 -location [list [expr {$die_middle - 20}] $die_y1] -force_to_die_boundary
place_pin -pin_name clk_mem -layer met2 -location [list [expr {$die_middle + 20}] $die_y1] -force_to_die_boundary
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance $edge_margin

# Taps, with rows cut around the macros as a keep-out
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $keep_out -halo_width_y $keep_out

# Predicted utilization, with the flops already counted as scan flops
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
set utilization_now [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f %.2f), starting utilization %.2f%%" \
  $die_x1 $die_y1 $core_width $core_height $core_x0 $core_y0 [expr {100 * $utilization_now}]]

write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
