# Planned buffer trees for high-fanout nets

# Give an instance's centre in microns
proc instance_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Collect the loads below a net through the buffers and inverters that repair left, with their polarity
proc repeater_tree {net inverted} {
  set repeaters {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master -> kind]} {
      set output [[$inst findITerm [expr {[string match *inv $kind] ? "Y" : "X"}]] getNet]
      lappend repeaters $inst
      if {$output ne "NULL"} {
        lassign [repeater_tree $output [expr {[string match *inv $kind] ? !$inverted : $inverted}]] more below
        lappend repeaters {*}$more
        lappend loads {*}$below
      }
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return [list $repeaters $loads]
}

# Take out the repeaters below a net and hang their loads on it directly
# Loads that take the net inverted hang on one inverter at the root instead.
# Returns the nets that now carry loads, the net itself first, and the count of repeaters removed.
proc collapse_repeaters {net} {
  lassign [repeater_tree $net 0] repeaters loads
  foreach inst $repeaters {
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  set nets [list $net]
  set inverted_net NULL
  if {[lsearch -exact -index 1 $loads 1] >= 0} {
    set block [ord::get_db_block]
    set driver [lindex [$net getITerms] 0]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_8] "[$net getName]_invert"]
    set inverted_net [odb::dbNet_create $block "[$net getName]_inverted"]
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $inverted_net
    foreach pin_name {VPWR VGND VPB VNB} {
      set supply [[[$driver getInst] findITerm $pin_name] getNet]
      if {$supply ne "NULL"} {
        [$root findITerm $pin_name] connect $supply
      }
    }
    lassign [instance_centre [$driver getInst]] x y
    set dbu [$block getDbUnitsPerMicron]
    $root setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $root setPlacementStatus PLACED
    lappend nets $inverted_net
  }
  foreach load $loads {
    lassign $load iterm inverted
    set target [expr {$inverted ? $inverted_net : $net}]
    if {[$iterm getNet] ne $target} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  return [list $nets [llength $repeaters]]
}

# Split sinks {x y pin} into groups by tile, and long tiles by position, so that no group exceeds the limit
proc group_sinks {sinks tile limit} {
  array set tiles {}
  foreach sink $sinks {
    lassign $sink x y
    lappend tiles([expr {int($x / $tile)}],[expr {int($y / $tile)}]) $sink
  }
  set groups {}
  foreach key [lsort [array names tiles]] {
    set members $tiles($key)
    set parts [expr {([llength $members] + $limit - 1) / $limit}]
    set xs [lmap sink $members {lindex $sink 0}]
    set ys [lmap sink $members {lindex $sink 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set members [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $members]
    for {set part 0} {$part < $parts} {incr part} {
      set start [expr {$part * [llength $members] / $parts}]
      set end [expr {($part + 1) * [llength $members] / $parts - 1}]
      lappend groups [lrange $members $start $end]
    }
  }
  return $groups
}

# Length of a minimum spanning tree over points {x y}, in um, a bound on the wire that joins them
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set inside [list 0]
  set best {}
  for {set i 0} {$i < $count} {incr i} {
    lappend best 1e18
  }
  set length 0.0
  set last 0
  for {set added 1} {$added < $count} {incr added} {
    lassign [lindex $points $last] lx ly
    set next -1
    set next_distance 1e18
    for {set i 0} {$i < $count} {incr i} {
      if {$i in $inside} {
        continue
      }
      lassign [lindex $points $i] x y
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance < [lindex $best $i]} {
        lset best $i $distance
      }
      if {[lindex $best $i] < $next_distance} {
        set next_distance [lindex $best $i]
        set next $i
      }
    }
    lappend inside $next
    set length [expr {$length + $next_distance}]
    set last $next
  }
  return $length
}

# Group clock sinks {x y pin} as group_sinks does, then halve each group across its longer side until
# its driver, at the group's centre, carries at most a given load: the pins' capacitance and the
# spanning wire at the unrouted clock rate (pF). A driver of the clock's last stage then keeps the
# clock-pin slew limit.
proc group_clock_sinks {sinks tile limit max_load pin_load wire_load} {
  set pending [group_sinks $sinks $tile $limit]
  set groups {}
  while {[llength $pending]} {
    set group [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
    set points [concat [list [list $x $y]] [lmap sink $group {lrange $sink 0 1}]]
    set load [expr {[llength $group] * $pin_load + [spanning_length $points] * $wire_load}]
    if {$load <= $max_load || [llength $group] == 1} {
      lappend groups $group
      continue
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 $half-1] [lrange $sorted $half end]
  }
  return $groups
}

# Rebuild a net's fanout as trees: leaves by tile, then coarser levels until one buffer drives the rest.
# Each level is {cell tile limit}; the last one, whose tile must cover the die, repeats until one group is left.
proc build_fanout_tree {net_name prefix levels} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "fanout_tree: no net $net_name"
  }

  # Remove the repeaters that repair put on the net, then build a tree for each polarity
  lassign [collapse_repeaters $net] nets removed
  puts "fanout_tree: $net_name, $removed repeaters removed"
  set tree 0
  foreach net $nets {
    build_tree_levels $net ${prefix}_$tree $levels
    incr tree
  }
}

# Build one tree over the loads of a net
proc build_tree_levels {net prefix levels} {
  set net_name [$net getName]

  # Collect the loads with their places
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend sinks [concat [instance_centre [$iterm getInst]] [list $pin]]
    }
  }
  set loads [llength $sinks]
  if {$loads == 0} {
    puts "fanout_tree: $net_name drives no loads below its repeaters, so nothing is built"
    return
  }

  # Insert the levels from the leaves up
  set level 0
  set counts {}
  while {1} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] cell tile limit
    set groups [group_sinks $sinks $tile $limit]
    set next {}
    set index 0
    foreach group $groups {
      set xs [lmap sink $group {lindex $sink 0}]
      set ys [lmap sink $group {lindex $sink 1}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set name ${prefix}_${level}_${index}
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap sink $group {lindex $sink 2}] \
        -location [list $x $y] -buffer_name $name -net_name $name]
      set input [sta::find_pin "[get_full_name $buffer]/A"]
      lappend next [list $x $y $input]
      incr index
    }
    if {[llength $groups] >= [llength $sinks] && $level >= [llength $levels] - 1} {
      error "fanout_tree: level $level of $net_name groups nothing; give the last level a tile over the die"
    }
    lappend counts [llength $groups]
    set sinks $next
    incr level
    if {[llength $groups] == 1} {
      break
    }
  }
  puts "fanout_tree: $net_name, $loads loads, buffers by level from the leaves: [join $counts { }]"
}
