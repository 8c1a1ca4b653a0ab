# Clock-tree check in one mode at one corner

source build/tech/kit.tcl
set layout $::env(CHECK_LAYOUT)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
set constraints_dir $::env(CHECK_CONSTRAINTS)
set_thread_count $::env(CHECK_THREADS)
set insertion_limit_ns 4.0
set capped_clock clk_bus
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corners [dict create \
  ss_100C_1v60 [list $lib_slow $rules_dir/rules.openrcx.sky130A.max.calibre] \
  tt_025C_1v80 [list $lib_typical $rules_dir/rules.openrcx.sky130A.nom.calibre] \
  ff_n40C_1v95 [list $lib_fast $rules_dir/rules.openrcx.sky130A.min.calibre]]
lassign [dict get $corners $corner] cell_lib rc_rules
set report [open $out_dir/${mode}_${corner}.txt w]
set failures 0

# Print a line and keep it in the report
proc note {line} {
  puts $line
  puts $::report $line
}

# Count a miss
proc miss {line} {
  note "FAIL  $line"
  incr ::failures
}

# Read the views of this corner and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
note "check_clock: $layout, mode $mode, corner $corner"

# Keep the clock-path slew limits that the constraints set, as they set them
set clock_slew_limits {}
rename set_max_transition constraints_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    set objects [lrange [lsearch -all -inline -not -glob $args -*] 1 end]
    foreach object [concat {*}$objects] {
      lappend ::clock_slew_limits [list [get_name $object] $value [lsearch -inline -regexp $args {^-(rise|fall)$}]]
    }
  }
  uplevel 1 [list constraints_set_max_transition {*}$args]
}

# Constraints of the mode, with the port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Extract the routed layout at this corner, once for both modes, or estimate the wires of an unrouted one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $out_dir/[file rootname [file tail $layout]]_$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $layout]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef
  }
  read_spef $spef
  note "check_clock: parasitics extracted with [file tail $rc_rules]"
} else {
  source $rc_file
  estimate_parasitics -placement
  note "check_clock: parasitics estimated from placement, because the layout has no routed wires"
}

# Time the design once, so that the clock network is known
report_worst_slack -max

# Walk each clock from its source through every cell that passes it on, to the pins where it ends
proc walk_tree {clock} {
  set tree_pins {}
  set sinks {}
  set others {}
  set cells {}
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [list $source 0]
    lappend tree_pins $source
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry driver inverted
    if {[info exists walked($driver)]} {
      continue
    }
    set walked($driver) 1
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend tree_pins $load
      set cell [get_cells -of_objects $load]
      set passed 0
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {![sta::is_clock $output]} {
          continue
        }
        set edges [get_timing_edges -from $load -to $output]
        if {$edges eq ""} {
          continue
        }
        set sense [get_property [lindex $edges 0] sense]
        lappend queue [list $output [expr {$inverted ^ ($sense eq "negative_unate")}]]
        lappend tree_pins $output
        set passed 1
      }
      if {$passed} {
        lappend cells $cell
      } elseif {[get_property $load is_register_clock]} {
        lappend sinks [list $load $inverted]
      } else {
        lappend others $load
      }
    }
  }
  return [list $tree_pins $sinks $others [lsort -unique $cells]]
}

# Insertion delay and slew of each clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [walk_tree $clock] tree_pins sinks others cells
  if {[llength $sinks] == 0} {
    miss "$name reaches no clock pin"
    continue
  }
  lassign [$clock waveform] rise_edge fall_edge
  set rise_edge [sta::time_sta_ui $rise_edge]
  set fall_edge [sta::time_sta_ui $fall_edge]

  # Latency of the active edge at each clock pin, less the time of the edge that starts it
  # Judge the latency midway between early and late arrival, because the constraints' derates model variation,
  # not the tree's own delay
  set latest -1e9
  set earliest 1e9
  set latest_late -1e9
  set latest_pin ""
  foreach entry $sinks {
    lassign $entry pin inverted
    set falling [string match CLK_N [get_property $pin name]]
    set transition [expr {$falling ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$transition]
    set early [get_property $pin arrival_min_$transition]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      miss "$name: no arrival at [get_full_name $pin]"
      continue
    }
    set start [expr {($inverted ^ $falling) ? $fall_edge : $rise_edge}]
    set latency [expr {($late + $early) / 2 - $start}]
    if {$latency > $latest} {
      set latest $latency
      set latest_pin [get_full_name $pin]
    }
    set earliest [expr {min($earliest, $latency)}]
    set latest_late [expr {max($latest_late, $late - $start)}]
  }
  note [format "check_clock: %s: %d clock pins, %d tree cells, %d other loads, insertion delay %.3f to %.3f ns, latest at %s" \
    $name [llength $sinks] [llength $cells] [llength $others] $earliest $latest $latest_pin]
  note [format "check_clock: %s: latest late arrival %.3f ns, with the constraints' derates" $name $latest_late]
  puts $report [format "insertion %s %s %s %d %.4f %.4f %.4f" $mode $corner $name [llength $sinks] $earliest $latest $latest_late]
  if {$name eq $capped_clock} {
    if {$latest > $insertion_limit_ns} {
      miss [format "%s insertion delay %.3f ns, over %.1f ns" $name $latest $insertion_limit_ns]
    } else {
      note [format "PASS  %s insertion delay %.3f ns, within %.1f ns" $name $latest $insertion_limit_ns]
    }
  }

  # Slew at every pin of the tree, against the constraints' clock-path limit
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  note [format "check_clock: %s: worst slew %.3f ns at %s" $name $worst_slew $worst_pin]
  foreach limit $clock_slew_limits {
    lassign $limit limited value edge
    if {$limited ne $name} {
      continue
    }
    set over {}
    foreach pin $tree_pins {
      set slew 0.0
      foreach transition [expr {$edge eq "" ? {rise fall} : [string range $edge 1 end]}] {
        set slew [expr {max($slew, [get_property $pin slew_max_$transition])}]
      }
      if {$slew > $value} {
        lappend over [list [get_full_name $pin] $slew]
      }
    }
    if {[llength $over] > 0} {
      set over [lsort -real -decreasing -index 1 $over]
      miss [format "%s: %d clock pins over the %s ns slew limit%s, worst %s at %.3f ns" $name [llength $over] \
        $value [expr {$edge eq "" ? "" : " ($edge)"}] [lindex $over 0 0] [lindex $over 0 1]]
      foreach entry [lrange $over 0 9] {
        puts $report [format "slew_over %s %.4f" {*}$entry]
      }
    } else {
      note [format "PASS  %s: every clock pin within the %s ns slew limit, worst %.3f ns" $name $value $worst_slew]
    }
  }
}
if {[llength $clock_slew_limits] == 0} {
  note "check_clock: the constraints set no clock-path slew limit, so slew is reported only"
}

close $report
if {$failures > 0} {
  puts "check_clock: $failures failed"
  exit 1
}
