# Shared set-up of the layout stages

set_thread_count $::env(THREADS)

# Slew margin of every repair, in percent of the limit
# Run r14 read 20 pins at up to 0.885 ns at sign-off where the flow had read them just under the 0.75 ns
# limit, 18 % apart. Run r16, repaired with a 20 % margin, still read 9 pins at up to 0.770 ns at
# sign-off: long nets that routing made longer after the last repair that could still buffer them,
# where the flow's final extraction read 0.66 to 0.69 ns and 10 % less capacitance.
set slew_margin 30

# Tool hooks, with empty defaults where no hook file is given
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
foreach hook {hook_cts_options hook_route_options hook_wiring_faults hook_timing_aim hook_repair_settings hook_routed_repair hook_routed_limits} {
  if {[info commands $hook] eq ""} {
    proc $hook {args} {
      return {}
    }
  }
}

# Read the technology, the cells at both corners and the SRAMs
proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  read_liberty $::lib_slow
  read_liberty $::lib_fast
  foreach lib $::sram_libs {
    read_liberty $lib
  }
}

# Read both modes' constraints; the first call also makes the four scenes
set scene_names {func_slow func_fast shift_slow shift_fast}
proc read_modes {} {
  read_sdc -mode func constraints/func.sdc
  read_sdc -mode shift constraints/shift.sdc
  if {![info exists ::scenes_made]} {
    foreach scene $::scene_names {
      lassign [split $scene _] mode corner
      set cells [expr {$corner eq "slow" ? $::lib_slow : $::lib_fast}]
      define_scene $scene -mode $mode -liberty [concat [list $cells] $::sram_libs]
    }
    set ::scenes_made 1
  }
  hook_timing_aim
}

# Latest rising arrival at a pin and the clock that gives it, in ns
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {[regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
    return [list $clock $late]
  }
  return {}
}

# Check each tree at the slow corner against the plan's cumulative budget
proc report_tree_budget {file_name} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set points {macro clk0 macro clk1}
    } elseif {[regexp {dlclkp} $master]} {
      set points {gate_in CLK gate_out GCLK}
    } elseif {[regexp {__s?e?df} $master]} {
      set points {register CLK}
    } else {
      continue
    }
    foreach {point pin_name} $points {
      lappend pins [list $point [sta::find_pin "[$inst getName]/$pin_name"]]
    }
  }
  set latest [dict create]
  set earliest [dict create]
  set counts [dict create]
  foreach entry $pins {
    lassign $entry point pin
    set found [clock_arrival $pin func_slow]
    if {$found eq ""} {
      continue
    }
    lassign $found clock time
    set key "$clock $point"
    dict incr counts $key
    if {![dict exists $latest $key] || $time > [dict get $latest $key]} {
      dict set latest $key $time
    }
    if {![dict exists $earliest $key] || $time < [dict get $earliest $key]} {
      dict set earliest $key $time
    }
  }
  set budgets [dict create gate_in 2.85 gate_out 3.25 register 3.70 macro 3.10]
  set report [open $::env(FLOW_DIR)/$file_name w]
  puts $report "clock point pins earliest_ns latest_ns budget_ns"
  foreach clock {clk_bus clk_mem} {
    foreach point {gate_in gate_out register macro} {
      set key "$clock $point"
      if {![dict exists $counts $key]} {
        continue
      }
      set budget [expr {$clock eq "clk_bus" ? [dict get $budgets $point] : "-"}]
      set line "$clock $point [dict get $counts $key] [dict get $earliest $key] [dict get $latest $key] $budget"
      puts $report $line
      puts "tree: $line"
    }
  }
  close $report
  set latency_file $::env(FLOW_DIR)/[file rootname $file_name]_latency.rpt
  foreach scene {func_slow func_fast} {
    report_clock_latency -scenes $scene >> $latency_file
    report_clock_skew -scenes $scene >> $latency_file
  }
}

# Repair hold with the hold cells alone, by barring every other buffer for the call
proc repair_hold {margin} {
  set barred {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[regexp {__(clkbuf|clkdlybuf4s\d+|dlymetal6s\d+s|bufbuf)_\d+$} $name] && $name ni $::hold_cells && $name ni $::dont_use_logic} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
  repair_timing -hold -hold_margin $margin
  unset_dont_use $barred
}

# Write the timing of every scene, the limits and the size of the design
proc report_stage {stage} {
  set prefix $::env(FLOW_DIR)/$stage
  set summary [open $prefix.txt w]
  foreach scene $::scene_names {
    set setup [worst_slack -max -scene $scene]
    set setup_tns [total_negative_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    set hold_tns [total_negative_slack -min -scene $scene]
    puts $summary [format "%s setup_slack_ns %.3f setup_tns_ns %.3f hold_slack_ns %.3f hold_tns_ns %.3f" $scene $setup $setup_tns $hold $hold_tns]
    puts [format "timing: %s %s setup worst slack %.3f ns TNS %.3f ns, hold worst slack %.3f ns TNS %.3f ns" \
      $stage $scene $setup $setup_tns $hold $hold_tns]
    report_checks -scene $scene -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > ${prefix}_${scene}_setup.rpt
    report_checks -scene $scene -path_delay min -group_path_count 10 > ${prefix}_${scene}_hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

  # Count cells and area without taps, fill and decap
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set fixed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getType] eq "CORE_SPACER" || [regexp {__(decap|fill)_} [$master getName]]} {
      continue
    }
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      set fixed_area [expr {$fixed_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set utilization [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]
  puts $summary [format "cells %d\ncell_area_um2 %.1f\nutilization_pct %.2f" $cells $cell_area $utilization]
  puts [format "size: %s %d cells, %.0f um2 of cells, utilization %.2f%% (cells, taps and macros over the core)" \
    $stage $cells $cell_area $utilization]
  close $summary
}

# Write what the route gate reads: slack by scene, constraint checks, macros, supply pins and wiring
proc report_route_checks {prefix} {
  set block [ord::get_db_block]
  set report [open ${prefix}_checks.txt w]

  # Worst slack of each scene, with the corner named by its Liberty file
  foreach scene $::scene_names {
    lassign [split $scene _] mode corner
    set library [expr {$corner eq "slow" ? $::lib_slow : $::lib_fast}]
    regexp {__(\w+)\.lib$} [file tail $library] -> corner_name
    puts $report [format "slack setup %s %s %.3f" $mode $corner_name [worst_slack -max -scene $scene]]
    puts $report [format "slack hold %s %s %.3f" $mode $corner_name [worst_slack -min -scene $scene]]
  }

  # Constraint gaps of each mode
  foreach mode {func shift} {
    set_mode $mode
    check_setup -verbose > ${prefix}_${mode}_check_setup.rpt
    puts $report "check_setup $mode ${prefix}_${mode}_check_setup.rpt"
  }

  # Macros against the core and the manufacturing grid
  set core [$block getCoreArea]
  puts $report "dbu [$block getDbUnitsPerMicron]"
  puts $report "grid [[ord::get_db_tech] getManufacturingGrid]"
  puts $report "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient]\
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }

  # Supply pins left off a supply net
  set supply_pins 0
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts $report "supply_pins $supply_pins"
  puts $report "unconnected_supply_pins [llength $unconnected]"
  foreach pin [lrange $unconnected 0 19] {
    puts $report "unconnected_supply_pin $pin"
  }

  # Signal nets with two or more pins and no wire
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts $report "unrouted_nets [llength $unrouted]"
  foreach name [lrange $unrouted 0 19] {
    puts $report "unrouted_net $name"
  }

  # Opens and rings in the routed metal, from the tool's own wiring check where the hook file gives one
  set wiring [hook_wiring_faults ${prefix}_wiring.rpt]
  if {[dict exists $wiring opens]} {
    puts $report "open_nets [dict get $wiring opens]"
    puts $report "wire_rings [dict get $wiring rings]"
  }

  # Read each mode's constraints once more into a mode of its own, keeping the timer's warnings on names that match nothing
  foreach mode {func shift} {
    tee -quiet -file ${prefix}_${mode}_sdc.log [list read_sdc -mode sdc_$mode constraints/$mode.sdc]
    puts $report "sdc $mode ${prefix}_${mode}_sdc.log"
  }
  close $report
}

# Whether an input pin is on a clock net
# A gated clock that a clock gate of the RTL drives straight into a macro is not typed as a clock: on run r50
# the detailed router's antenna repair left the buf_1 antload2 on the port-1 clock of a writeback-buffer macro.
proc on_clock_net {input} {
  set net [$input getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  return [regexp {__(clkbuf|clkinv|sdlclkp|dlclkp)\w*_\d+$} [[[$driver getInst] getMaster] getName]]
}
