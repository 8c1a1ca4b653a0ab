# Early launch of the clk_bus reset tree
#
# The planned reset tree of clk_bus runs from the release flop of the reset synchronizer to 3,759 set and
# reset pins across the die, through up to 35 buffers (about 9 ns at ss_100C_1v60), and the routed repair
# mends setup at data pins only, so it leaves the recovery checks at the tree's ends alone. On run r29 the
# release flop sat behind a gate copy of a late tap (clock at 3.85 ns) while the latest ends of the tree
# were clocked at 3.43 ns, and three recovery checks missed by up to 0.032 ns at sign-off (0.109 ns in the
# flow). The release flop is the tree's only launch point, so its clock pin is hung here on the leaf net
# of the clock tree, within a reach of it, that the clock reaches first: the flop then skips the gate
# stage, which takes about 0.35 ns. Its own input path from the first synchronizer stage keeps 9 ns of
# setup slack; hold on its scan path is left to the routed repair that follows.

proc reset_launch_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Hang the clock pin of the flop that drives a net on the earliest leaf net within a reach, in um;
# returns {flop old_net new_net arrival_before arrival_after}
proc early_reset_launch {net_name reach} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "reset_launch: no driver of $net_name"
  }
  set flop [[$net getFirstOutput] getInst]
  set clock_pin [$flop findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "reset_launch: [$flop getName] has no clock pin on a net"
  }
  set old_net [$clock_pin getNet]
  set before [balance_arrival [balance_pin_name $clock_pin]]
  lassign [reset_launch_centre $flop] fx fy
  set best NULL
  set best_arrival {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_leaf_\d+$} [$inst getName]]} {
      continue
    }
    lassign [reset_launch_centre $inst] x y
    if {abs($x - $fx) + abs($y - $fy) > $reach} {
      continue
    }
    set output [$inst findITerm Y]
    set arrival [balance_arrival [balance_pin_name $output]]
    if {$arrival ne "" && ($best_arrival eq "" || $arrival < $best_arrival)} {
      set best $output
      set best_arrival $arrival
    }
  }
  if {$best eq "NULL"} {
    error "reset_launch: no leaf driver within $reach um of [$flop getName]"
  }
  set new_net [$best getNet]
  set kept [lmap changed [list $old_net $new_net] {$changed isDoNotTouch}]
  foreach changed [list $old_net $new_net] {
    $changed setDoNotTouch 0
  }
  $clock_pin disconnect
  $clock_pin connect $new_net
  foreach changed [list $old_net $new_net] keep $kept {
    $changed setDoNotTouch $keep
  }
  set after [balance_arrival [balance_pin_name $clock_pin]]
  return [list $flop $old_net $new_net $before $after]
}
