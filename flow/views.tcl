# Hand-off views of autoharp_sbc

source build/tech/kit.tcl
set_thread_count $::env(THREADS)
set out_dir $::env(FLOW_DIR)
set view_dir $out_dir/views
file mkdir $view_dir
set view $::env(VIEW)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
array set corner_lib [list ss_100C_1v60 $lib_slow tt_025C_1v80 $lib_typical ff_n40C_1v95 $lib_fast]
array set corner_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# Read the technology and the routed layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

# Abstract and netlists, which need no timing
# The netlists are written from the final database, as is the one that equivalence and LVS judge.
if {$view eq "layout"} {
  read_db $out_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/autoharp_sbc.lef
  write_verilog $view_dir/autoharp_sbc.v
  write_verilog -include_pwr_gnd $view_dir/autoharp_sbc_pg.v
  puts "views: wrote the LEF abstract and both netlists to $view_dir"
  exit
}

# Parasitics at the slow, typical and fast rule sets
if {$view eq "spef"} {
  read_db $out_dir/6_final.odb
  foreach rules {max nom min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $view_dir/autoharp_sbc_$rules.spef
    puts "views: wrote the $rules parasitics"
  }
  exit
}

# Read one corner's cells, the layout and its parasitics, with the tree built
set mode $::env(MODE)
set corner [expr {$view eq "sdc" ? "ss_100C_1v60" : $::env(CORNER)}]
read_liberty $corner_lib($corner)
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $out_dir/6_final.odb
read_spef $view_dir/autoharp_sbc_$corner_rules($corner).spef
set ::clock_tree_built 1

# Constraints of one mode with the port budgets resolved at the slow corner
# The mode's file sources a helper of this machine, so the written file carries its results instead.
if {$view eq "sdc"} {
  read_sdc constraints/$mode.sdc
  write_sdc -digits 4 $view_dir/autoharp_sbc_$mode.sdc
  puts "views: wrote the $mode constraints"
  exit
}

# Drop the driving cells from a copy of the delivered constraints
# A driving cell on the clock port would be counted into every arc of the model, and the top has its own drivers.
set handle [open $view_dir/autoharp_sbc_$mode.sdc]
set text [string map [list "\\\n" ""] [read $handle]]
close $handle
set work_dir $out_dir/views_work
file mkdir $work_dir
set undriven $work_dir/autoharp_sbc_${mode}_undriven.sdc
set handle [open $undriven w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $handle $line
  }
}
close $handle

# Timing model of one mode at one corner, with only that corner loaded
# The writer's arcs leave out the derates and read below flat timing; scripts/calibrate_model.py sets them to the
# flat figures of the calibrate session and writes the delivered model.
if {$view eq "model"} {
  read_sdc $undriven
  write_timing_model -library_name autoharp_sbc_${mode}_$corner -cell_name autoharp_sbc $work_dir/autoharp_sbc_${mode}_${corner}_raw.lib
  puts "views: wrote the raw $mode timing model at $corner"
  exit
}

# Flat timing of every port with the delivered constraints, derates and drivers, at one corner
# Each clock port: its arrival and slew. Each output: its early and late arrival from each clock edge at the port.
# Each constrained input, with its budget set to 0 ns from the ideal edge and no clock uncertainty: its arrival and
# slew, and its worst setup and hold slack at the registers of each clock, for a rising and a falling input.
if {$view eq "calibrate"} {
  read_sdc $view_dir/autoharp_sbc_$mode.sdc
  set result $work_dir/calibration_${mode}_$corner.txt
  set handle [open $result w]
  proc arrivals {pin} {
    with_output_to_variable text {report_arrival -digits 5 $pin}
    set found {}
    foreach line [split $text "\n"] {
      if {[regexp {^\((\w+) (\^|v)\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} $line -> clock edge re rl fe fl]} {
        lappend found [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] $re $rl $fe $fl]
      } elseif {[regexp {^\s*r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} $line -> re rl fe fl]} {
        lappend found [list none rise $re $rl $fe $fl]
      }
    }
    return $found
  }
  # A port's arrival is its budget alone: its driving cell's delay shows at the pins that the port drives.
  proc driven_arrivals {handle kind name port} {
    set net [get_nets -of_objects $port]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      foreach found [arrivals $pin] {
        puts $handle [list $kind $name [get_full_name $pin] {*}$found]
      }
    }
  }
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    foreach port [get_property $clock sources] {
      set name [get_full_name $port]
      puts $handle [list clock $name [get_full_name $clock] $period [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
      driven_arrivals $handle clock_load $name $port
    }
  }
  set outputs 0
  foreach port [get_ports -filter "direction == output"] {
    foreach found [arrivals $port] {
      puts $handle [list output [get_full_name $port] {*}$found]
      incr outputs
    }
  }

  # The clock of each input's budget, from the delivered constraints
  set text [open $view_dir/autoharp_sbc_$mode.sdc]
  set budget_clock [dict create]
  foreach line [split [string map [list "\\\n" ""] [read $text]] "\n"] {
    if {[regexp {^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock name]} {
      dict set budget_clock $name $clock
    }
  }
  close $text
  set_clock_uncertainty 0 [all_clocks]
  dict for {name clock} $budget_clock {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
  }
  # Inputs without a budget (the resets, bounded by a maximum delay) are recorded too, with no clock
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && ![dict exists $budget_clock $name]} {
      dict set budget_clock $name none
    }
  }
  set inputs 0
  dict for {name clock} $budget_clock {
    set port [get_ports $name]
    puts $handle [list input_port $name $clock [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
    driven_arrivals $handle input_load $name $port
    # The worst check of each clock, over all its path groups (recovery and gating checks too)
    foreach rf {rise fall} {
      foreach {check delay} {setup max hold min} {
        foreach clock [all_clocks] {
          set worst ""
          foreach path [find_timing_paths -${rf}_from $port -to $clock -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
          }
          if {$worst ne ""} {
            puts $handle [list input $name $rf $check [get_full_name $clock] $worst]
          }
        }
      }
    }
    incr inputs
  }
  puts $handle [list end $outputs $inputs]
  close $handle
  puts "views: flat timing of $outputs output arrivals and $inputs inputs for the $mode model at $corner"
  exit
}
error "views: no view $view"
