# Routing of autoharp_sbc

source build/tech/kit.tcl
source flow/layout_setup.tcl
set out_dir $::env(FLOW_DIR)

# Read the clock tree stage, both modes at both corners
read_views
read_db $out_dir/5_cts.odb
set ::clock_tree_built 1
read_modes
source $rc_file
hook_repair_settings
set_dont_use $dont_use_repair
set_placement_padding -masters $tie_cell -left 1 -right 1

# Keep signals and clocks on met1 to met4, with global routing capacity cut here so that placement never saw it
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

# Route globally; overflow stops the stage before detailed routing
proc route_globally {report} {
  if {[catch {global_route -congestion_report_file $::out_dir/$report {*}[hook_route_options]} message]} {
    write_db $::out_dir/6_1_grt_failed.odb
    error "route: global routing overflowed: $message"
  }
}
route_globally 6_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 6_1_grt_before_repair

# Repair on global routes with this stage's margins
set setup_margin 0.20
set hold_margin 0.05
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/6_1_congestion_repair.rpt

# Protect long nets against antenna faults before the detailed route
# The repair may hang a buffer on a clock net (flow/layout_setup.tcl, on_clock_net); such a cell becomes a
# clock buffer, since the tree takes no other.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
set clock_cell_swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__buf_\d+$} $master]} {
    continue
  }
  set input [$inst findITerm A]
  if {$input ne "NULL" && [on_clock_net $input]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
    incr clock_cell_swaps
  }
}
puts "route: $clock_cell_swaps antenna buffers on clock nets made clock buffers"

# Put a diode beside each input of the SRAM macros, joined to the input's net
# The macros' abstract gives an input a gate area of 0.06 um2 (technology set-up), so about 15 um of
# met3 on the input breaks the side-area ratio of 400 where the driver joins only on met4. The flow's
# antenna check credits that driver and passed such a net that sign-off's antenna check failed (run r17:
# addr1[1] of a tag bank, ratio 905), so the inputs get a diode whether or not the check asks for one.
proc protect_macro_inputs {diode_master halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $diode_master]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      # Step out of the macro and its halo across the nearest edge
      set step [expr {round(($halo + 2.0) * $dbu)}]
      set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance dx dy
      set diode [odb::dbInst_create $block $master "macro_diode_[incr added]"]
      [$diode findITerm DIODE] connect $net
      foreach {pin_name supply} {VPWR VPWR VGND VGND VPB VPWR VNB VGND} {
        set supply_net [$block findNet $supply]
        if {$supply_net ne "NULL"} {
          [$diode findITerm $pin_name] connect $supply_net
        }
      }
      $diode setLocation $dx $dy
      $diode setPlacementStatus PLACED
    }
  }
  return $added
}
global_route -start_incremental
puts "route: [protect_macro_inputs sky130_fd_sc_hd__diode_2 10.0] diodes beside the inputs of the SRAM macros"
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_stage 6_1_grt
write_db $out_dir/6_1_grt.odb

# Route in detail; the time limit stops a route that does not converge
set route_seconds [expr {[info exists ::env(ROUTE_SECONDS)] ? $::env(ROUTE_SECONDS) : 3600}]
detailed_route -output_drc $out_dir/6_2_route_drc.rpt -droute_time_limit $route_seconds -verbose 1

# Route again while markers are left and each call removes some
# A call ends after a fixed number of rounds: on run r48 one left 63 markers, 57 of them shorts, which the
# extraction of the routed repair refuses, and a second call on that layout left 15.
proc route_markers {report} {
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}
set markers [route_markers $out_dir/6_2_route_drc.rpt]
for {set call 2} {$call <= 4 && $markers > 0} {incr call} {
  detailed_route -output_drc $out_dir/6_2_route_drc.rpt -droute_time_limit $route_seconds -verbose 1
  set left [route_markers $out_dir/6_2_route_drc.rpt]
  puts "route: call $call of the detailed router, $markers markers before and $left after"
  if {$left >= $markers} {
    break
  }
  set markers $left
}
write_db $out_dir/6_2_route.odb
