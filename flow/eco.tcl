# Routed repair and finish of autoharp_sbc

source build/tech/kit.tcl
source flow/layout_setup.tcl
set out_dir $::env(FLOW_DIR)

# Read the routed design, both modes at both corners
read_views
read_db $out_dir/6_2_route.odb
set ::clock_tree_built 1
read_modes
source $rc_file
hook_repair_settings
set_dont_use $dont_use_repair
set_routing_layers -signal met1-met4 -clock met1-met4
set block [ord::get_db_block]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set route_seconds [expr {[info exists ::env(ROUTE_SECONDS)] ? $::env(ROUTE_SECONDS) : 3600}]
file delete -force $out_dir/6_3_eco_drc.rpt

# Keep the tie cell and and2_0 one site from their neighbours, whose npc shapes break npc.2 beside them
# (run r13: and2_0 next to buf_1). Legalize with that padding, and route again what moved.
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 1 -right 1

# Cell locations, and the nets of the cells that moved since, with some more nets, to be routed again
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}
proc unroute_moved {places extra_nets} {
  set moved 0
  set nets [dict create]
  foreach net $extra_nets {
    dict set nets [$net getName] $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] eq [$inst getLocation]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list $moved [dict size $nets]]
}

set places [cell_places]
global_route -start_incremental

# Make a clock buffer of each buffer that the detailed router's antenna repair hung on a clock net
set swapped {}
set clock_swaps 0
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  if {[regexp {__buf_\d+$} [[$inst getMaster] getName]] && $input ne "NULL" && [on_clock_net $input]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
    incr clock_swaps
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend swapped [$iterm getNet]
      }
    }
  }
}
detailed_placement
lassign [unroute_moved $places $swapped] moved rerouted
global_route -end_incremental
puts "eco: $clock_swaps antenna buffers of the router on clock nets made clock buffers"
puts "eco: $moved cells moved for npc spacing, $rerouted nets to route again"
if {$rerouted > 0} {
  detailed_route -output_drc $out_dir/6_3_eco_drc.rpt -droute_time_limit $route_seconds -verbose 1
}

# Repeat the taps that reach their leaf drivers round a macro, then balance the clk_bus taps on extracted
# wires (flow/clock_balance.tcl), routing what changed after each
source flow/clock_balance.tcl
set places [cell_places]
global_route -start_incremental
set repeated [repeat_far_taps $rules_dir/rules.openrcx.sky130A.max.calibre $out_dir/6_3_balance.spef 0.75 0.85]
detailed_placement
lassign [unroute_moved $places $repeated] moved rerouted
global_route -end_incremental
puts "eco: [expr {[llength $repeated] / 2}] taps repeated, $moved cells placed or moved, $rerouted nets to route again"
if {$rerouted > 0} {
  detailed_route -output_drc $out_dir/6_3_eco_drc.rpt -droute_time_limit $route_seconds -verbose 1
}
set places [cell_places]
global_route -start_incremental
set balanced [balance_clock_taps $rules_dir/rules.openrcx.sky130A.max.calibre $out_dir/6_3_balance.spef \
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_8]
detailed_placement
balance_keep
lassign [unroute_moved $places $balanced] moved rerouted
global_route -end_incremental
puts "eco: $moved cells placed or moved for the clock balance, $rerouted nets to route again"
if {$rerouted > 0} {
  detailed_route -output_drc $out_dir/6_3_eco_drc.rpt -droute_time_limit $route_seconds -verbose 1
}
balance_report $rules_dir/rules.openrcx.sky130A.max.calibre $out_dir/6_3_balance.spef

# Repeat the taps that still reach their leaf drivers round a macro after the balance
# On run r50 the tap clock_top_433_clock ran 1,451 um round tag bank 7 after the balance, and its three
# leaf drivers read 0.738 ns in the flow and up to 0.806 ns at sign-off, against 0.75 ns.
set places [cell_places]
global_route -start_incremental
set repeated [repeat_far_taps $rules_dir/rules.openrcx.sky130A.max.calibre $out_dir/6_3_balance.spef 0.75 0.85]
detailed_placement
balance_keep
lassign [unroute_moved $places $repeated] moved rerouted
global_route -end_incremental
puts "eco: [expr {[llength $repeated] / 2}] taps repeated after the balance, $moved cells placed or moved, $rerouted nets to route again"
if {$rerouted > 0} {
  detailed_route -output_drc $out_dir/6_3_eco_drc.rpt -droute_time_limit $route_seconds -verbose 1
}

# Launch the clk_bus reset tree from the earliest leaf net near its release flop (flow/reset_launch.tcl)
source flow/reset_launch.tcl
set places [cell_places]
global_route -start_incremental
lassign [early_reset_launch u_reset_sync_bus.u_release.q 150.0] flop old_net new_net before after
lassign [unroute_moved $places [list $old_net $new_net]] moved rerouted
global_route -end_incremental
puts [format "eco: clock of %s moved from %s (%.3f ns) to %s (%.3f ns), %d nets to route again" \
  [$flop getName] [$old_net getName] $before [$new_net getName] $after $rerouted]
detailed_route -output_drc $out_dir/6_3_eco_drc.rpt -droute_time_limit $route_seconds -verbose 1

# Hang the gate copies that the clock reaches after 3.90 ns on an earlier leaf net (flow/early_gates.tcl)
# The flow read 0.12 ns less than sign-off at the latest gate copies of run r62, so 3.90 ns here keeps
# their registers under the 4.0 ns insertion bound.
source flow/early_gates.tcl
set places [cell_places]
global_route -start_incremental
set changed [early_gate_clocks 3.90 150.0]
lassign [unroute_moved $places $changed] moved rerouted
global_route -end_incremental
puts "eco: [expr {[llength $changed] / 2}] gate copies hung on earlier leaf nets, $rerouted nets to route again"
if {$rerouted > 0} {
  detailed_route -output_drc $out_dir/6_3_eco_drc.rpt -droute_time_limit $route_seconds -verbose 1
}

# Buffer the long nets whose far loads the flow reads within the slew margin of the limit, on extracted wires
# of the slow rules, and route what changed
# The routed repair runs its limit repair only where the flow reads a limit broken, so a pin that the flow
# reads between the margin and the limit stays: in run r23, rebuffer36604/A at the end of a 2.2 mm net read
# 0.630 ns in the flow and 0.785 ns at sign-off, against 0.75 ns. A limit repair with the margin on every net
# (run r25) changed 1,083 nets and took setup from +0.056 to -0.886 ns, so only nets of 1 mm and more get a
# buffer halfway to each such load; this comes before the last setup repair, which after it (run r25) was
# left at -0.131 ns.
proc long_slow_loads {limit margin min_length} {
  set tight [expr {$limit * (1.0 - $margin / 100.0)}]
  set text ""
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $tight [current_design]
    with_output_to_variable report {report_check_types -max_slew -violators}
    append text $report
  }
  set loads [dict create]
  foreach {match pin_name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $text] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    if {[[$net getWire] getLength] < $min_length * [[ord::get_db_block] getDbUnitsPerMicron]} {
      continue
    }
    dict set loads $pin_name $net
  }
  return $loads
}
# A point on the way from a driver to its loads, near halfway but away from the macros' corners
# Long nets pass the macro corners on their way round, so the halfway points gather there: on run r37,
# 13 halfway buffers and 14 cells that they pushed aside landed within 70 um of tag bank 2's north-west
# corner, where the router then left 3 markers after three calls of 10 to 12 minutes. With 70 um kept from
# every side of the macros instead, the routed repair ended at -0.181 ns on mem_rready.
proc halfway_point {driver_x driver_y x y clearance} {
  foreach share {0.5 0.6 0.4 0.7 0.3 0.8 0.2} {
    set px [expr {$driver_x + $share * ($x - $driver_x)}]
    set py [expr {$driver_y + $share * ($y - $driver_y)}]
    set free 1
    foreach corner $::macro_corners {
      lassign $corner cx cy
      if {abs($px - $cx) < $clearance && abs($py - $cy) < $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $px $py]
    }
  }
  return [list [expr {($driver_x + $x) / 2.0}] [expr {($driver_y + $y) / 2.0}]]
}

# The slow loads of one net share a buffer where they lie in one tile, at most a group's count to a buffer:
# in run r28 a leaf net of the scan-enable tree had 110 slow loads, and a buffer for each loaded its
# driver so that the buffers' own inputs read 0.93 ns at sign-off
proc buffer_halfway {loads buffer tile group_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::macro_corners {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach x [list [$box xMin] [$box xMax]] {
        foreach y [list [$box yMin] [$box yMax]] {
          lappend ::macro_corners [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
      }
    }
  }
  set by_net [dict create]
  dict for {pin_name net} $loads {
    dict lappend by_net [$net getName] $pin_name
  }
  set count 0
  dict for {net_name pin_names} $by_net {
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getBBox]
    set driver_x [expr {([$driver xMin] + [$driver xMax]) / 2.0 / $dbu}]
    set driver_y [expr {([$driver yMin] + [$driver yMax]) / 2.0 / $dbu}]
    array unset tiles
    foreach pin_name $pin_names {
      set box [[$block findITerm $pin_name] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend tiles([expr {int($x / $tile)}],[expr {int($y / $tile)}]) [list $x $y $pin_name]
    }
    foreach key [lsort [array names tiles]] {
      set members [lsort -real -index 0 $tiles($key)]
      set parts [expr {([llength $members] + $group_limit - 1) / $group_limit}]
      for {set part 0} {$part < $parts} {incr part} {
        set group [lrange $members [expr {$part * [llength $members] / $parts}] [expr {($part + 1) * [llength $members] / $parts - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        insert_buffer -buffer_cell $buffer -load_pins [get_pins [lmap member $group {lindex $member 2}]] \
          -location [halfway_point $driver_x $driver_y $x $y 70.0] -buffer_name long_slew -net_name long_slew
        incr count
      }
    }
  }
  return $count
}
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.max.calibre
write_spef $out_dir/6_3_limits.spef
foreach scene {func_slow shift_slow} {
  read_spef -corner $scene $out_dir/6_3_limits.spef
}
set places [cell_places]
global_route -start_incremental
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set loads [long_slow_loads 0.75 $slew_margin 1000.0]
set buffered [buffer_halfway $loads sky130_fd_sc_hd__buf_8 200.0 8]
read_modes
detailed_placement
lassign [unroute_moved $places {}] moved rerouted
global_route -end_incremental
puts "eco: [dict size $loads] loads of long nets behind $buffered halfway buffers for the slew margin, $moved cells placed or moved, $rerouted nets to route again"
if {$rerouted > 0} {
  detailed_route -output_drc $out_dir/6_3_eco_drc.rpt -droute_time_limit $route_seconds -verbose 1
}

# Repair the limits behind the test controls, which case analysis hides from the timer, then restore it
# This comes before the last setup repair: run r18 repaired it last, and the round it kept took setup in func
# from -0.65 to -1.12 ns. It comes after the halfway buffers, which it may have to mend: on run r30 a buf_1 of
# the scan-enable tree was left driving six halfway buffers, 8.4 ns of slew at sign-off, since the repairs
# that followed timed that tree under case analysis.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
hook_routed_limits $rules_dir/rules.openrcx.sky130A.max.calibre $out_dir/6_3_eco_drc.rpt $route_seconds
read_modes
report_stage 6_3_limits

# Repair slew, setup and hold on extracted wires of the slow rules, routing each round's changes
# The margins cover the fast corner's smaller capacitance, which this repair does not extract. The setup
# margin is 0.10 ns: with 0.05 ns, run r32's repair stopped at +0.010 ns, pricing the rest above its gain,
# and the fill and final extraction left two ends at -0.011 ns in the flow, which the route gate fails.
hook_routed_repair $rules_dir/rules.openrcx.sky130A.max.calibre 0.10 0.05 $out_dir/6_3_eco_drc.rpt $route_seconds

# Size up the drivers of the test controls' trees whose slew reads over 85 % of the limit with case analysis
# lifted, after the last setup repair
# The routed repairs time these trees under case analysis, which holds their nets constant. On run r37 an
# inv_1 that the clock-tree stage's repair had put into the scan-enable tree drove nine SCE pins over a
# 0.4 mm route at 1.06 ns after every repair had run (1.08 ns at sign-off, whose electrical check read 103
# such pins over the 0.75 ns limit). Sizing every driver over the 30 % margin and keeping the trees from the
# last repair instead sized 171 drivers, moved 360 cells, and left 29 other pins over the limit at sign-off.
proc test_tree_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {scan_en test_mode} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set nets [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(buf|inv|clkbuf|clkinv)_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}
proc size_up_test_trees {limit margin} {
  set tight [expr {$limit * (1.0 - $margin / 100.0)}]
  set tree [test_tree_nets]
  set sized {}
  foreach round {1 2 3 4} {
    set drivers [dict create]
    foreach mode {func shift} {
      set_mode $mode
      unset_case_analysis [get_ports {scan_en test_mode}]
      set_max_transition $tight [current_design]
      with_output_to_variable report {report_check_types -max_slew -violators}
      foreach {match pin_name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $report] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
          continue
        }
        set net_name [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $tree $net_name]} {
          continue
        }
        set driver [[dict get $tree $net_name] getFirstOutput]
        if {$driver ne "NULL"} {
          dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
    if {$round == 4} {
      break
    }
    set changed 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*__(?:buf|inv|clkbuf|clkinv))_(\d+)$} $master -> base drive] || $drive >= 8} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster ${base}_[expr {$drive < 4 ? 4 : 8}]]
      lappend sized $inst
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  read_modes
  return [list $sized [dict size $drivers]]
}
set places [cell_places]
global_route -start_incremental
lassign [size_up_test_trees 0.75 15] sized left
detailed_placement
set sized_nets {}
foreach inst $sized {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend sized_nets [$iterm getNet]
    }
  }
}
lassign [unroute_moved $places $sized_nets] moved rerouted
global_route -end_incremental
puts "eco: [llength $sized] drivers of the test controls' trees sized up, $left over 85 % of the limit left, $moved cells moved, $rerouted nets to route again"
if {$rerouted > 0} {
  detailed_route -output_drc $out_dir/6_3_eco_drc.rpt -droute_time_limit $route_seconds -verbose 1
}

# A buffer of its own for each SRAM input whose met3 side-area ratio the flow reads over the rule's 400
# without a diode's credit (flow/macro_inputs.tcl), and route what changed
source flow/macro_inputs.tcl
set places [cell_places]
global_route -start_incremental
set macro_buffers [buffer_macro_inputs [exposed_macro_inputs 400.0] sky130_fd_sc_hd__buf_4]
detailed_placement
lassign [unroute_moved $places {}] moved rerouted
global_route -end_incremental
puts "eco: $macro_buffers SRAM inputs given a buffer of their own against the met3 antenna ratio, $moved cells placed or moved, $rerouted nets to route again"
if {$rerouted > 0} {
  detailed_route -output_drc $out_dir/6_3_eco_drc.rpt -droute_time_limit $route_seconds -verbose 1
}
report_stage 6_3_eco


# Fill the padding sites with fill_1, the free rows with decap, and the gaps too narrow for it with filler
source flow/fill.tcl
fill_beside [list $tie_cell sky130_fd_sc_hd__and2_0] sky130_fd_sc_hd__fill_1
filler_placement [concat {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3} [lsort -decreasing $fill_cells]]
global_connect

# Check placement without the padding, which fill cells beside those cells take up
set_placement_padding -masters [list $tie_cell sky130_fd_sc_hd__and2_0] -left 0 -right 0
check_placement

# Count what is left: router markers of the last route and antenna faults
set drc_report $out_dir/6_3_eco_drc.rpt
if {![file exists $drc_report]} {
  set drc_report $out_dir/6_2_route_drc.rpt
}
if {![file exists $drc_report]} {
  error "eco: no violation report of the detailed router"
}
file copy -force $drc_report $out_dir/6_final_drc.rpt
set handle [open $drc_report r]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $out_dir/6_final_antenna.rpt]
puts "route: $markers router markers, $antennas antenna violations"

# Write the layout before extraction
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def

# Extract both corners with the kit's rules and time every scene
foreach {rules scenes} {max {func_slow shift_slow} min {func_fast shift_fast}} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $out_dir/6_final_$rules.spef
  foreach scene $scenes {
    read_spef -corner $scene $out_dir/6_final_$rules.spef
  }
}
report_stage 6_final
report_route_checks $out_dir/6_final
set handle [open $out_dir/6_final.txt a]
puts $handle "router_markers $markers\nantenna_violations $antennas"
close $handle
