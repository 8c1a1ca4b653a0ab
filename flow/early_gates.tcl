# Earlier clocks for late clock-gate copies
#
# The balance pads every tap toward the latest one, and a gate copy behind a padded tap can then clock its
# registers after the 4.0 ns that the specification allows for clk_bus insertion. On run r62 two gate
# copies of core 1's CD beat registers, behind the last pad of their tap (0.53 ns into 0.23 pF), clocked 11
# port registers at 4.124 ns at sign-off, 0.55 ns after the registers' mean, where sign-off allows 0.5. Each
# such copy takes its clock here from the leaf net within a reach of it that the clock reaches first, as
# the reset release flop does, and at most two copies are added to a leaf.

# Hang each gate copy whose output the clock reaches later than a limit, in ns, on the earliest leaf net
# within a reach, in um; returns the nets that changed
proc early_gate_clocks {limit reach} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_leaf_\d+$} [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set arrival [balance_arrival [balance_pin_name $output]]
    if {$arrival ne ""} {
      lappend leaves [list $inst $output $arrival 0]
    }
  }
  set changed {}
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      continue
    }
    set late [balance_arrival [balance_pin_name [$inst findITerm GCLK]]]
    if {$late eq "" || $late <= $limit} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    set before [balance_arrival [balance_pin_name $clock_pin]]
    lassign [reset_launch_centre $inst] gx gy
    set best -1
    set best_arrival $before
    for {set i 0} {$i < [llength $leaves]} {incr i} {
      lassign [lindex $leaves $i] leaf output arrival added
      lassign [reset_launch_centre $leaf] x y
      if {$added >= 2 || abs($x - $gx) + abs($y - $gy) > $reach || [$output getNet] eq $old_net} {
        continue
      }
      if {$arrival < $best_arrival} {
        set best $i
        set best_arrival $arrival
      }
    }
    if {$best < 0} {
      puts [format "early_gates: %s at %.3f ns has no earlier leaf within %.0f um" [$inst getName] $late $reach]
      continue
    }
    lassign [lindex $leaves $best] leaf output arrival added
    lset leaves $best 3 [expr {$added + 1}]
    set new_net [$output getNet]
    set kept [lmap net [list $old_net $new_net] {$net isDoNotTouch}]
    foreach net [list $old_net $new_net] {
      $net setDoNotTouch 0
    }
    $clock_pin disconnect
    $clock_pin connect $new_net
    foreach net [list $old_net $new_net] keep $kept {
      $net setDoNotTouch $keep
    }
    puts [format "early_gates: %s at %.3f ns moved from %s (%.3f ns) to %s (%.3f ns)" \
      [$inst getName] $late [$old_net getName] $before [$new_net getName] $arrival]
    lappend changed $old_net $new_net
  }
  return $changed
}
