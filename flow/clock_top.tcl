# Top of the clk_bus tree

# The tree runs from the clock pin to one tap in each of a set of regions with equal counts of clock
# gates and stand-in buffers, which in turn drive at most 16 registers each. The taps are joined by a
# tree of shortest ways from the pin, so no tap is farther from the pin by wire than the floorplan
# makes it, and clkinv_8 stages repeat the wire. Early taps are then delayed with clock buffers, and
# below each tap, leaf drivers serve the gates and stand-ins of one tile each.

set top_block [ord::get_db_block]
set top_dbu [$top_block getDbUnitsPerMicron]
set top_cell sky130_fd_sc_hd__clkinv_8
set top_stage_load 500.0
set top_input_wire 100.0
set top_grid 10.0
set top_macro_halo 6.0
set top_clock_ndr clock_top_rule

# Mark the routing grid points that macros cover
set core [$top_block getCoreArea]
set grid_x0 [expr {[$core xMin] / double($top_dbu)}]
set grid_y0 [expr {[$core yMin] / double($top_dbu)}]
set grid_nx [expr {int(([$core xMax] - [$core xMin]) / double($top_dbu) / $top_grid)}]
set grid_ny [expr {int(([$core yMax] - [$core yMin]) / double($top_dbu) / $top_grid)}]
array unset grid_blocked
foreach inst [$top_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set ix0 [expr {max(0, int(ceil(([$box xMin] / double($top_dbu) - $top_macro_halo - $grid_x0) / $top_grid)))}]
  set ix1 [expr {min($grid_nx, int(floor(([$box xMax] / double($top_dbu) + $top_macro_halo - $grid_x0) / $top_grid)))}]
  set iy0 [expr {max(0, int(ceil(([$box yMin] / double($top_dbu) - $top_macro_halo - $grid_y0) / $top_grid)))}]
  set iy1 [expr {min($grid_ny, int(floor(([$box yMax] / double($top_dbu) + $top_macro_halo - $grid_y0) / $top_grid)))}]
  for {set ix $ix0} {$ix <= $ix1} {incr ix} {
    for {set iy $iy0} {$iy <= $iy1} {incr iy} {
      set grid_blocked($ix,$iy) 1
    }
  }
}

proc grid_point {x y} {
  set ix [expr {min($::grid_nx, max(0, int(round(($x - $::grid_x0) / $::top_grid))))}]
  set iy [expr {min($::grid_ny, max(0, int(round(($y - $::grid_y0) / $::top_grid))))}]
  return [list $ix $iy]
}

proc grid_location {point} {
  lassign $point ix iy
  return [list [expr {$::grid_x0 + $ix * $::top_grid}] [expr {$::grid_y0 + $iy * $::top_grid}]]
}

# Search the grid breadth first; with no target, stop at the first free point
proc grid_search {from {to {}}} {
  set start [join $from ,]
  set goal [join $to ,]
  array set parent [list $start {}]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set key [lindex $queue $head]
    incr head
    if {$to eq "" && ![info exists ::grid_blocked($key)]} {
      return [split $key ,]
    }
    if {$key eq $goal} {
      set path {}
      while {$key ne ""} {
        set path [linsert $path 0 [split $key ,]]
        set key $parent($key)
      }
      return $path
    }
    lassign [split $key ,] ix iy
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set nx [expr {$ix + $dx}]
      set ny [expr {$iy + $dy}]
      if {$nx < 0 || $ny < 0 || $nx > $::grid_nx || $ny > $::grid_ny} {
        continue
      }
      set next "$nx,$ny"
      if {[info exists parent($next)]} {
        continue
      }
      if {$to ne "" && [info exists ::grid_blocked($next)] && $next ne $goal} {
        continue
      }
      set parent($next) $key
      lappend queue $next
    }
  }
  error "clock_top: no free way from $from to $to"
}

proc free_point {x y} {
  return [grid_search [grid_point $x $y]]
}

# Split the sinks into regions of equal weight, cutting across the longer side each time
proc split_sinks {sinks regions} {
  if {$regions == 1} {
    return [list leaf $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set total [tcl::mathop::+ {*}[lmap sink $sorted {lindex $sink 2}]]
  set first_regions [expr {$regions / 2}]
  set share [expr {$total * $first_regions / double($regions)}]
  set sum 0
  set cut 0
  foreach sink $sorted {
    if {$sum >= $share} {
      break
    }
    set sum [expr {$sum + [lindex $sink 2]}]
    incr cut
  }
  return [list node [split_sinks [lrange $sorted 0 $cut-1] $first_regions] \
    [split_sinks [lrange $sorted $cut end] [expr {$regions - $first_regions}]]]
}

proc connect_supplies {inst} {
  foreach {pin supply} {VPWR VPWR VGND VGND VPB VPWR VNB VGND} {
    set supply_net [$::top_block findNet $supply]
    if {$supply_net ne "NULL"} {
      [$inst findITerm $pin] connect $supply_net
    }
  }
}

proc place_at {inst location} {
  lassign $location x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $::top_dbu) - $width / 2}] [expr {round($y * $::top_dbu) - $height / 2}]
  $inst setPlacementStatus PLACED
}

proc place_top_cell {name master_name input location} {
  set inst [odb::dbInst_create $::top_block [[ord::get_db] findMaster $master_name] $name]
  set input_pin [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
  $input_pin connect $input
  set output [odb::dbNet_create $::top_block ${name}_clock]
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  connect_supplies $inst
  place_at $inst $location
  lappend ::top_insts $inst
  return $output
}

# Give the registers and macro pins that no gate serves a stand-in buffer for every tile, so that they
# see a stage like a gate's and the tree balances one kind of sink
proc add_stand_ins {net tile limit master_name} {
  set loads {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || [regexp {dlclkp} [[$inst getMaster] getName]]} {
      continue
    }
    set box [expr {[[$inst getMaster] isBlock] ? [$pin getBBox] : [$inst getBBox]}]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::top_dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $::top_dbu}] $pin]
  }
  set count 0
  foreach group [group_sinks $loads $tile $limit] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set output [place_top_cell clock_stand_in_[incr count] $master_name $net [grid_location [free_point $x $y]]]
    foreach load $group {
      set pin [lindex $load 2]
      $pin disconnect
      $pin connect $output
    }
    lappend ::top_stand_ins [lindex $::top_insts end]
  }
  return $count
}

# Inputs on the clock pin's net, each of weight one
proc top_inputs {net} {
  set inputs {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [instance_centre [$pin getInst]] x y
      lappend inputs [list $x $y 1 $pin]
    }
  }
  return $inputs
}

# Join the taps of one side of the pin into a tree of shortest ways from the pin: repeatedly merge the
# two subtrees whose common corner lies farthest from the pin; a subtree is {point children inputs}
proc shortest_way_tree {pin_x pin_y taps side} {
  set nodes {}
  foreach tap $taps {
    lassign [grid_location [lindex $tap 0]] x y
    lappend nodes [list [expr {$side * ($x - $pin_x)}] [expr {$pin_y - $y}] [list tap $tap]]
  }
  while {[llength $nodes] > 1} {
    set best -1
    set best_pair {}
    for {set i 0} {$i < [llength $nodes]} {incr i} {
      lassign [lindex $nodes $i] xi yi
      for {set j [expr {$i + 1}]} {$j < [llength $nodes]} {incr j} {
        lassign [lindex $nodes $j] xj yj
        set reach [expr {min($xi, $xj) + min($yi, $yj)}]
        if {$reach > $best} {
          set best $reach
          set best_pair [list $i $j]
        }
      }
    }
    lassign $best_pair i j
    lassign [lindex $nodes $i] xi yi
    lassign [lindex $nodes $j] xj yj
    set merged [list [expr {min($xi, $xj)}] [expr {min($yi, $yj)}] [list node [lindex $nodes $i] [lindex $nodes $j]]]
    set nodes [lreplace [lreplace $nodes $j $j] $i $i $merged]
  }
  return [lindex $nodes 0]
}

# Turn a merged subtree back into die coordinates: {kind point children tap}
proc tree_points {node pin_x pin_y side} {
  lassign $node u v content
  set point [free_point [expr {$pin_x + $side * $u}] [expr {$pin_y - $v}]]
  if {[lindex $content 0] eq "tap"} {
    return [list tap [lindex [lindex $content 1] 0] {} [lindex $content 1]]
  }
  set children [list [tree_points [lindex $content 1] $pin_x $pin_y $side] [tree_points [lindex $content 2] $pin_x $pin_y $side]]
  return [list node $point $children {}]
}

proc add_stage {point input} {
  set ::net_load($input) [expr {[info exists ::net_load($input)] ? $::net_load($input) + $::top_input_wire : $::top_input_wire}]
  set net [place_top_cell clock_top_[incr ::top_count] $::top_cell $input [grid_location $point]]
  set ::net_load($net) 0.0
  lappend ::top_nets $net
  return $net
}

# Walk the tree from a point, starting a stage wherever the net that drives the way would carry more
# than a stage's load of wire and inputs, counted over all its branches, and end each tap on an odd
# count of inverters
proc place_ways {from tree input inverters length} {
  lassign $tree kind point children tap
  set way [grid_search $from $point]
  set net $input
  foreach step [lrange $way 1 end] {
    set length [expr {$length + $::top_grid}]
    if {$::net_load($net) + $::top_grid > $::top_stage_load} {
      set net [add_stage $step $net]
      incr inverters
    }
    set ::net_load($net) [expr {$::net_load($net) + $::top_grid}]
  }
  if {$kind eq "tap"} {
    set net [add_stage $point $net]
    incr inverters
    if {$inverters % 2 == 0} {
      set net [add_stage $point $net]
      incr inverters
    }
    lappend ::top_taps [list $net [lindex $tap 1] $length $inverters]
    return
  }
  foreach child $children {
    place_ways $point $child $net $inverters $length
  }
}

# Drive each tap's gates and stand-ins from leaf drivers of at most a given count within a tile
proc place_tap_leaves {tap_net inputs tile limit} {
  set loads [lmap input $inputs {list [lindex $input 0] [lindex $input 1] [lindex $input 3]}]
  foreach group [group_sinks $loads $tile $limit] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set leaf_net [place_top_cell clock_leaf_[incr ::top_leaf_count] $::top_cell $tap_net [grid_location [free_point $x $y]]]
    lappend ::top_leaves [lindex $::top_insts end]
    foreach load $group {
      set pin [lindex $load 2]
      $pin disconnect
      $pin connect $leaf_net
    }
  }
}

proc build_clock_tree {port_name taps leaf_tile leaf_inputs} {
  set ::top_insts {}
  set ::top_nets {}
  set ::top_taps {}
  set ::top_leaves {}
  set ::top_count 0
  set ::top_leaf_count 0
  set port [$::top_block findBTerm $port_name]
  set port_net [$port getNet]
  set inputs [top_inputs $port_net]
  puts "clock_top: $port_name drives [llength $inputs] gates and stand-ins, split into $taps regions"

  # A tap at the centre of each region
  set regions {}
  set pending [list [split_sinks $inputs $taps]]
  while {[llength $pending]} {
    set tree [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lindex $tree 0] eq "leaf"} {
      set members [lindex $tree 1]
      set x [expr {[tcl::mathop::+ {*}[lmap input $members {lindex $input 0}]] / double([llength $members])}]
      set y [expr {[tcl::mathop::+ {*}[lmap input $members {lindex $input 1}]] / double([llength $members])}]
      lappend regions [list [free_point $x $y] $members]
    } else {
      lappend pending [lindex $tree 1] [lindex $tree 2]
    }
  }

  # One tree of shortest ways on each side of the pin, both driven from a stage at the pin
  set pin_box [$port getBBox]
  set pin_point [free_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::top_dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::top_dbu}]]
  lassign [grid_location $pin_point] pin_x pin_y
  foreach pin [$port_net getITerms] {
    $pin disconnect
  }
  array unset ::net_load
  set root_net [add_stage $pin_point $port_net]
  foreach side {-1 1} {
    set side_taps [lmap region $regions {
      expr {($side < 0) == ([lindex [grid_location [lindex $region 0]] 0] < $pin_x) ? $region : [continue]}
    }]
    if {[llength $side_taps] == 0} {
      continue
    }
    set tree [tree_points [shortest_way_tree $pin_x $pin_y $side_taps $side] $pin_x $pin_y $side]
    place_ways $pin_point $tree [add_stage $pin_point $root_net] 2 0.0
  }
  set lengths [lmap tap $::top_taps {lindex $tap 2}]
  set counts [lmap tap $::top_taps {lindex $tap 3}]
  puts [format "clock_top: pin to tap %.0f to %.0f um, %d to %d inverters" [tcl::mathfunc::min {*}$lengths] \
    [tcl::mathfunc::max {*}$lengths] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]

  # Leaf drivers below each tap
  set ::tap_leaves {}
  foreach tap $::top_taps {
    lassign $tap tap_net inputs
    set first [llength $::top_leaves]
    place_tap_leaves $tap_net $inputs $leaf_tile $leaf_inputs
    lappend ::tap_leaves [lrange $::top_leaves $first end]
  }
  puts "clock_top: [expr {[llength $::top_insts] - [llength $::top_leaves]}] tree stages, [llength $::top_taps] taps, [llength $::top_leaves] leaf drivers"
}

# Latest arrival at a pin of the tree from the clock's rising edge, of either polarity
proc edge_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 4 [sta::find_pin $pin_name]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} $text -> rise_early rise_late fall_early fall_late]} {
    error "clock_top: no arrival at $pin_name"
  }
  return [expr {$rise_late ne "---" ? $rise_late : $fall_late}]
}

# Delay the early taps toward the latest register arrival with clock buffers between the tap's last
# stage and its net
proc pad_taps {buffer step {target {}}} {
  set arrivals [lmap leaves $::tap_leaves {tcl::mathfunc::max {*}[leaf_latencies $leaves]}]
  set latest [expr {$target eq "" ? [tcl::mathfunc::max {*}$arrivals] : $target}]
  set padded 0
  foreach tap $::top_taps arrival $arrivals {
    set count [expr {int(floor(($latest - $arrival) / $step))}]
    if {$count <= 0} {
      continue
    }
    set net [lindex $tap 0]
    set driver_pin [$net getFirstOutput]
    set location [instance_centre [$driver_pin getInst]]
    $driver_pin disconnect
    set chain [odb::dbNet_create $::top_block "[$net getName]_pad[incr ::top_pad_count]"]
    $driver_pin connect $chain
    for {set pad 1} {$pad <= $count} {incr pad} {
      set output [place_top_cell clock_pad_[incr ::top_pad_count] $buffer $chain $location]
      if {$pad == $count} {
        odb::dbNet_destroy $output
        [[lindex $::top_insts end] findITerm X] connect $net
      } else {
        set chain $output
      }
      incr padded
    }
  }
  return [list $padded [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $latest]
}

# Route the staged nets on met3 and met4 at double spacing
proc rule_top_tree {} {
  create_ndr -name $::top_clock_ndr -spacing {met3:met4 *2}
  set names {}
  foreach net $::top_nets {
    lappend names [$net getName]
    assign_ndr -ndr $::top_clock_ndr -net [$net getName]
  }
  set_net_routing -layers met3-met4 $names
}

# Fix the tree's cells where legalization left them
proc fix_top_tree {} {
  foreach inst $::top_insts {
    $inst setPlacementStatus FIRM
  }
}

# Keep repairs off the finished tree
proc keep_top_tree {} {
  set_dont_touch [lmap inst $::top_insts {$inst getName}]
}

# Latest clock arrival at the registers and macro pins behind each of some leaf drivers, at the slow corner
proc leaf_latencies {leaves} {
  set latencies {}
  foreach leaf $leaves {
    set latest 0.0
    foreach stage [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$stage isInputSignal]} {
        continue
      }
      set stage_inst [$stage getInst]
      set output [expr {[regexp {dlclkp} [[$stage_inst getMaster] getName]] ? "GCLK" : "X"}]
      set stage_net [[$stage_inst findITerm $output] getNet]
      if {$stage_net eq "NULL"} {
        continue
      }
      foreach pin [$stage_net getITerms] {
        if {[$pin isInputSignal]} {
          set found [clock_arrival [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] func_slow]
          if {$found ne ""} {
            set latest [expr {max($latest, [lindex $found 1])}]
          }
        }
      }
    }
    lappend latencies $latest
  }
  return $latencies
}

# Slow the early leaves of each tap toward the tap's latest with a smaller driver
proc trim_leaves {tolerance} {
  set trimmed 0
  foreach leaves $::tap_leaves {
    set latencies [leaf_latencies $leaves]
    set latest [tcl::mathfunc::max {*}$latencies]
    foreach leaf $leaves latency $latencies {
      if {$latest - $latency > $tolerance && [[$leaf getMaster] getName] eq $::top_cell} {
        $leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_4]
        incr trimmed
      }
    }
  }
  return $trimmed
}
