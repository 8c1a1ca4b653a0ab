# Clock tree of autoharp_sbc

source build/tech/kit.tcl
source flow/layout_setup.tcl
set out_dir $::env(FLOW_DIR)

# Read the placed design, both modes at both corners
read_views
read_db $out_dir/4_place.odb
read_modes
hook_repair_settings
source $rc_file
set_dont_use $dont_use_logic
set_placement_padding -masters $tie_cell -left 1 -right 1

set block [ord::get_db_block]

# Plan the trees of the synchronized resets and the scan enable
source flow/fanout_tree.tcl
set fanout_levels {
  {sky130_fd_sc_hd__buf_4 150 24}
  {sky130_fd_sc_hd__buf_8 500 10}
  {sky130_fd_sc_hd__buf_8 1500 8}
  {sky130_fd_sc_hd__buf_8 10000 8}
}

# Follow a synchronizer's output through the test-mode bypass to the reset net it drives
# Its flop may also feed the next flop of a scan chain, directly or through a repair buffer, or the buffer
# of a scan output; those are left out.
proc reset_net_after {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "cts: no net $net_name"
  }

  # Walk through the repair's buffers and inverters, which may stand before the bypass too (run r18)
  set pending [list $net]
  set seen [list $net_name]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
          continue
        }
        set output_net [$output getNet]
        if {[regexp {__mux2i?_\d+$} $master]} {
          return [$output_net getName]
        }
        if {[regexp {__(buf|inv|clkbuf)_\d+$} $master] && [$output_net getName] ni $seen} {
          lappend seen [$output_net getName]
          lappend pending $output_net
        }
      }
    }
  }
  error "cts: $net_name reaches no bypass mux"
}

build_fanout_tree [reset_net_after u_reset_sync_bus.u_release.q] reset_bus_tree $fanout_levels
build_fanout_tree [reset_net_after u_reset_sync_mem.u_release.q] reset_mem_tree $fanout_levels
set scan_port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
build_fanout_tree [[[$scan_port_buffer findITerm X] getNet] getName] scan_en_tree $fanout_levels
detailed_placement

# Copy each clock gate for every 100 um tile of its registers, at most 16 a copy, place it there and
# give it drive 4, so that it drives its registers without a tree of its own
# Placement leaves a gate beside its enable logic, and a gate whose registers spread over 2 mm sets
# the latency that the tree pads every other branch to.
# A group is halved until its estimated load stays within 0.032 pF: at tt_025C_1v80 a sdlclkp_4 or
# clkbuf_4 output then stays under the clock-pin slew limit of 0.15 ns, which run r16 missed at 4,799
# of 20,922 register clock pins with groups of 16 (up to 0.283 ns at sign-off). With a bound of 0.040 pF,
# run r17 still missed it at 10 pins (up to 0.162 ns), where a group's routed load came to 0.049 to
# 0.052 pF against its estimate of 0.040 pF. The wire, not the tile, sets the group: cutting each
# gate's registers into strips by load alone, without tiles, gave more copies (4,723 against 4,448 on
# the same netlist) and twice the stand-in buffers (1,336 against 708).
# A register clock pin takes up to 0.0025 pF, a um of unrouted clock wire 0.0002 pF (met1, layer_rc.tcl).
set clock_group_load 0.032
set clock_pin_load 0.0025
set clock_wire_load 0.0002
set dbu [$block getDbUnitsPerMicron]
proc copy_clock_gates {port_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate_copies 0
  foreach gate_pin [$port_net getITerms] {
    set gate [$gate_pin getInst]
    if {![$gate_pin isInputSignal] || ![regexp {dlclkp} [[$gate getMaster] getName]]} {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set registers {}
    # Place a macro's gate at its clock pin, not at the macro's centre
    foreach pin [$gated_net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      if {[[[$pin getInst] getMaster] isBlock]} {
        set box [$pin getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin]
      } else {
        lappend registers [concat [instance_centre [$pin getInst]] [list $pin]]
      }
    }
    set index 0
    foreach group [group_clock_sinks $registers 100 16 $::clock_group_load $::clock_pin_load $::clock_wire_load] {
      set x [expr {[tcl::mathop::+ {*}[lmap register $group {lindex $register 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap register $group {lindex $register 1}]] / [llength $group]}]
      set copy $gate
      if {$index > 0} {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach pin_name {CLK GATE SCE VPWR VGND VPB VNB} {
          set net [[$gate findITerm $pin_name] getNet]
          if {$net ne "NULL"} {
            [$copy findITerm $pin_name] connect $net
          }
        }
        set copy_net [odb::dbNet_create $block "[$gate getName]_copy${index}_gclk"]
        [$copy findITerm GCLK] connect $copy_net
        foreach register $group {
          set pin [lindex $register 2]
          $pin disconnect
          $pin connect $copy_net
        }
        incr gate_copies
      }
      $copy swapMaster [[ord::get_db] findMaster [regsub {_\d+$} [[$copy getMaster] getName] _4]]
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  return $gate_copies
}
set clock_port_net [[$block findBTerm clk_bus] getNet]
set mem_net [[$block findBTerm clk_mem] getNet]
set gate_copies [copy_clock_gates $clock_port_net]
set mem_gate_copies [copy_clock_gates $mem_net]
detailed_placement
puts "tree: $gate_copies clk_bus and $mem_gate_copies clk_mem clock gate copies placed with their registers"

# Build the clk_bus tree by script, down to gates and stand-in buffers that drive the registers
source flow/clock_top.tcl
puts "tree: [add_stand_ins $mem_net 100 16 sky130_fd_sc_hd__clkbuf_4 clock_mem_stand_in] clk_mem stand-in buffers for registers without a gate"
puts "tree: [add_stand_ins $clock_port_net 100 16 sky130_fd_sc_hd__clkbuf_4 clock_stand_in] stand-in buffers for registers without a gate"
build_clock_tree clk_bus 128 120 16
detailed_placement
fix_top_tree
rule_top_tree

# Build the clk_mem tree from its pin with the allowed cells, to its gates and stand-in buffers, which
# each drive at most 16 registers within 100 um, so that its registers sit one stage below a balanced
# tree and the port budgets, which count from the tree, hold for every register
set tree_nets [list [$mem_net getName]]
set tree_cells [concat $clock_tree_buffers $clock_tree_inverters]
clock_tree_synthesis -buf_list $tree_cells -root_buf sky130_fd_sc_hd__clkbuf_8 -clk_nets $tree_nets \
  -sink_clustering_size 24 -sink_clustering_max_diameter 100 {*}[hook_cts_options]
set ::clock_tree_built 1
set_dont_use $dont_use_repair

# Read the constraints again, so that the port budgets count from the built tree
read_modes
estimate_parasitics -placement

# Even out the leaves of each tap, then delay the early taps with clock buffers
puts "tree: [trim_leaves 0.08] leaf drivers made smaller"
estimate_parasitics -placement
set target {}
foreach round {1 2} {
  lassign [pad_taps sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_8 0.18 0.22 $target] padded earliest latest target
  puts [format "tree: taps reach their registers from %.3f to %.3f ns, %d pad buffers added toward %.3f ns" $earliest $latest $padded $target]
  detailed_placement
  estimate_parasitics -placement
}
fix_top_tree
keep_top_tree
report_tree_budget 5_cts_tree.txt

# Repair limits, setup and hold at both corners with this stage's margins
set setup_margin 0.50
set hold_margin 0.10
repair_design -case_ports -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement

# Report and save
report_stage 5_cts
write_db $out_dir/5_cts.odb
write_def $out_dir/5_cts.def
