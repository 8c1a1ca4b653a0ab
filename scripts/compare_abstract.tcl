# Timing abstract against the flat routed block

source build/tech/kit.tcl
set_thread_count $::env(CHECK_THREADS)
set step $::env(COMPARE_STEP)
set mode $::env(COMPARE_MODE)
set view_dir $::env(VIEW_DIR)
set out_dir $::env(CHECK_OUT)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
array set corner_lib [list ss_100C_1v60 $lib_slow tt_025C_1v80 $lib_typical ff_n40C_1v95 $lib_fast]
array set corner_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set groups {
  "Core 0 inputs" input core0_*
  "Core 0 outputs" output core0_*
  "Core 1 inputs" input core1_*
  "Core 1 outputs" output core1_*
  "Core 2 inputs" input core2_*
  "Core 2 outputs" output core2_*
  "Core 3 inputs" input core3_*
  "Core 3 outputs" output core3_*
  "Memory port inputs" input mem_*
  "Memory port outputs" output mem_*
  "Reset inputs" input rst_*
  "Scan and test inputs" input {scan_* test_mode}
  "Status and scan outputs" output {status_* scan_*}
}

# Worst setup and hold slack of paths from or to each port group, in ns
# Paths from an input count only where they end at a check of a clock: an abstract has no arc for an unclocked
# end, such as a pin that case analysis cuts off under a maximum delay from the resets.
proc group_slacks {file_name} {
  set handle [open $file_name a]
  foreach {label direction patterns} $::groups {
    set ports [get_ports -filter "direction == $direction" $patterns]
    set ends [expr {$direction eq "input" ? [list -from $ports -to [all_clocks]] : [list -to $ports]}]
    set line [list group $label]
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        lappend line $check none
      } else {
        lappend line $check [format %.3f $worst]
      }
    }
    puts $handle $line
    puts "compare_abstract: $line"
  }
  close $handle
}

# Flat routed block at one corner, with the mode's own constraints
# Record the early and late clock arrival at each clock's reference register, which the port budgets count from.
if {$step eq "flat"} {
  set corner $::env(CORNER)
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  read_liberty $corner_lib($corner)
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_db $::env(CHECK_LAYOUT)
  read_spef $view_dir/autoharp_sbc_$corner_rules($corner).spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set result $out_dir/flat_${mode}_$corner.txt
  set handle [open $result w]
  foreach clock {clk_bus clk_mem} {
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text {report_arrival -digits 4 $reference}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "compare_abstract: no rising arrival of $clock at [get_full_name $reference]"
    }
    puts $handle [list reference $clock $early $late]
    puts "compare_abstract: $clock reference [get_full_name $reference] at $early to $late ns"
  }
  close $handle
  group_slacks $result
  exit
}

# Abstract at one corner inside a wrapper with the same port budgets
if {$step eq "abstract"} {
  set corner $::env(CORNER)
  read_liberty $corner_lib($corner)
  read_liberty $view_dir/autoharp_sbc_${mode}_$corner.lib

  # Write the wrapper from the port declarations of the netlist
  set netlist [open $view_dir/autoharp_sbc.v]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction bits name]} {
      lappend declarations "  $direction $bits$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|sky130_)} $line]} {
      break
    }
  }
  close $netlist
  set wrapper $out_dir/wrapper.v
  set handle [open $wrapper w]
  puts $handle "module autoharp_sbc_wrapper ([join $names {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  autoharp_sbc u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design autoharp_sbc_wrapper

  # Move each port budget from the flat block's reference register to the clock at the wrapper's pin
  # An input's late arrival and an output's early capture count from the reference's late and early arrival.
  set handle [open $out_dir/flat_${mode}_$corner.txt]
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "reference"} {
      set reference([lindex $line 1],early) [lindex $line 2]
      set reference([lindex $line 1],late) [lindex $line 3]
    }
  }
  close $handle
  set handle [open $view_dir/autoharp_sbc_$mode.sdc]
  set text [string map [list "\\\n" ""] [read $handle]]
  close $handle
  set constraints $out_dir/wrapper_${mode}_$corner.sdc
  set handle [open $constraints w]
  foreach line [split $text "\n"] {
    if {[string match "set_timing_derate*" $line]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)$} $line -> direction delay clock side rest]} {
      regsub {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $rest "" rest
      set edge [expr {($direction eq "input") == ($side eq "max") ? "late" : "early"}]
      set sign [expr {$direction eq "input" ? 1 : -1}]
      set delay [expr {$delay + $sign * $reference($clock,$edge)}]
      set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s %s" $direction $delay $clock $side $rest]
    }
    puts $handle $line
  }
  close $handle
  read_sdc $constraints
  set result $out_dir/abstract_${mode}_$corner.txt
  close [open $result w]
  group_slacks $result
  exit
}

# Table of both beside each other for each mode, and the bounds
# The abstract fails where it reads more slack than flat timing by over 10 ps, or times a group that flat timing
# times in one view only the other way round. Pessimism over 0.10 ns is listed.
proc read_result {file_name} {
  set found {}
  set handle [open $file_name]
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "group"} {
      dict set found [lindex $line 1] setup [lindex $line 3]
      dict set found [lindex $line 1] hold [lindex $line 5]
    }
  }
  close $handle
  return $found
}
set optimism_bound 0.010
set pessimism_aim 0.100
set failures 0
set worst_optimism ""
set worst_pessimism ""
set pessimistic {}
foreach mode $::env(COMPARE_MODES) {
  set table [open $out_dir/comparison_$mode.rst w]
  puts $table ".. list-table:: Worst slack in ns, abstract / flat, $mode mode"
  puts $table "   :header-rows: 1\n"
  puts $table "   * - Ports"
  foreach corner $corners {
    puts $table "     - Setup $corner\n     - Hold $corner"
  }
  foreach {label direction patterns} $groups {
    puts $table "   * - $label"
    foreach corner $corners {
      set abstract [read_result $out_dir/abstract_${mode}_$corner.txt]
      set flat [read_result $out_dir/flat_${mode}_$corner.txt]
      foreach check {setup hold} {
        if {![dict exists $abstract $label $check] || ![dict exists $flat $label $check]} {
          puts "compare_abstract: FAIL $label, $check at $mode $corner has no figure"
          incr failures
          continue
        }
        set a [dict get $abstract $label $check]
        set f [dict get $flat $label $check]
        puts $table "     - $a / $f"
        set where "$label, $check at $mode $corner"
        if {[string is double -strict $a] && [string is double -strict $f]} {
          set difference [expr {$a - $f}]
          if {$worst_optimism eq "" || $difference > [lindex $worst_optimism 0]} {
            set worst_optimism [list $difference $where]
          }
          if {$worst_pessimism eq "" || $difference < [lindex $worst_pessimism 0]} {
            set worst_pessimism [list $difference $where]
          }
          if {$difference > $optimism_bound} {
            puts [format "compare_abstract: FAIL %s: the abstract reads %.3f ns more slack than flat timing" $where $difference]
            incr failures
          } elseif {-$difference > $pessimism_aim} {
            lappend pessimistic [format "%s (%.3f ns)" $where [expr {-$difference}]]
          }
        } elseif {$a eq "none" && $f ne "none"} {
          puts "compare_abstract: FAIL $where is timed flat ($f) and not in the abstract"
          incr failures
        } elseif {$a ne $f} {
          puts "compare_abstract: $where is timed in the abstract only ($a / $f)"
        }
      }
    }
  }
  close $table
  puts "compare_abstract: table in $out_dir/comparison_$mode.rst"
}
if {$worst_optimism eq ""} {
  puts "compare_abstract: FAIL no group is timed in both views"
  exit 1
}
puts [format "compare_abstract: most optimistic abstract - flat %+.3f ns (%s), bound +%.3f ns" {*}$worst_optimism $optimism_bound]
puts [format "compare_abstract: most pessimistic abstract - flat %+.3f ns (%s)" {*}$worst_pessimism]
puts "compare_abstract: [llength $pessimistic] groups more than [format %.2f $pessimism_aim] ns pessimistic[expr {[llength $pessimistic] ? ": [join $pessimistic {; }]" : ""}]"
if {$failures} {
  puts "compare_abstract: FAIL, $failures figures"
  exit 1
}
puts "compare_abstract: PASS"
