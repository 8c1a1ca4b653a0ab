# Top of the clk_bus tree

# The tree runs from the clock pin to one tap in each of a set of regions with equal counts of clock
# gates and stand-in buffers, which in turn drive at most 16 registers each. The regions are grouped
# into 8 sectors of equal count, and each sector into 4 sub-sectors; an unbranched trunk of clkinv_8
# stages runs from the pin to a root in each sector, and from there to a root in each sub-sector, and
# trees of shortest ways join the sub-sector's taps from that root. Each tap ends in as
# many tap stages as its leaf drivers need, below them leaf drivers serve the gates and stand-ins of
# one tile each, and early taps are then delayed with clock buffers.

set top_block [ord::get_db_block]
set top_dbu [$top_block getDbUnitsPerMicron]
set top_cell sky130_fd_sc_hd__clkinv_8
set top_stage_load 500.0
set top_input_wire 100.0
set top_grid 10.0
set top_macro_halo 6.0
set top_clock_ndr clock_top_rule
set top_trunk_load 650.0
set top_trunk_rate 0.6
set top_branch_rate 0.95
set top_sectors 8
set top_sector_levels 1
set top_subsectors 4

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
proc add_stand_ins {net tile limit master_name prefix} {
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
  foreach group [group_clock_sinks $loads $tile $limit $::clock_group_load $::clock_pin_load $::clock_wire_load] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set output [place_top_cell ${prefix}_[incr count] $master_name $net [grid_location [free_point $x $y]]]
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

# Join the taps of one quadrant around a root into a tree of shortest ways from the root: repeatedly
# merge the two subtrees whose common corner lies farthest from the root; a subtree is {u v content}
proc shortest_way_tree {root_x root_y taps sx sy} {
  set nodes {}
  foreach tap $taps {
    lassign [grid_location [lindex $tap 0]] x y
    lappend nodes [list [expr {$sx * ($x - $root_x)}] [expr {$sy * ($y - $root_y)}] [list tap $tap]]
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
proc tree_points {node root_x root_y sx sy} {
  lassign $node u v content
  set point [free_point [expr {$root_x + $sx * $u}] [expr {$root_y + $sy * $v}]]
  if {[lindex $content 0] eq "tap"} {
    return [list tap [lindex [lindex $content 1] 0] {} [lindex $content 1]]
  }
  set children [list [tree_points [lindex $content 1] $root_x $root_y $sx $sy] [tree_points [lindex $content 2] $root_x $root_y $sx $sy]]
  return [list node $point $children {}]
}

# Length of the way on the grid between two grid points, round the macros, in um
proc way_length {from to} {
  return [expr {([llength [grid_search $from $to]] - 1) * $::top_grid}]
}

# Taps of a tree whose way from the root through the tree's branch points is longer than their own
# way from the root by more than a limit
proc detoured_taps {node from length root limit} {
  lassign $node kind point children tap
  set length [expr {$length + [way_length $from $point]}]
  if {$kind eq "tap"} {
    if {$length > [way_length $root $point] + $limit} {
      return [list $tap]
    }
    return {}
  }
  set found {}
  foreach child $children {
    lappend found {*}[detoured_taps $child $point $length $root $limit]
  }
  return $found
}

# Trees of shortest ways from a root point to taps, one for each quadrant around it. The trees join
# taps at the common corners of their ways, which assumes free ground: where a macro stands between
# a corner and a tap, the tap's way can run round the macro twice. Run r27 reached a tap beside a
# line-buffer macro over 1,500 um of tree from a root 800 um away. A tap whose way through the tree
# exceeds its own way from the root by more than the detour limit gets a way of its own from the root,
# and the tree of the others is built again.
set top_detour_limit 150.0
set top_detached 0
proc quadrant_trees {root_point taps} {
  lassign [grid_location $root_point] root_x root_y
  set trees {}
  foreach {sx sy} {1 1 -1 1 -1 -1 1 -1} {
    set quadrant_taps {}
    foreach tap $taps {
      lassign [grid_location [lindex $tap 0]] x y
      set dx [expr {$x - $root_x}]
      set dy [expr {$y - $root_y}]
      # each tap goes to one quadrant: x ties to the right, y ties upward
      if {($sx > 0) == ($dx >= 0) && ($sy > 0) == ($dy >= 0)} {
        lappend quadrant_taps $tap
      }
    }
    while {[llength $quadrant_taps]} {
      set tree [tree_points [shortest_way_tree $root_x $root_y $quadrant_taps $sx $sy] $root_x $root_y $sx $sy]
      set detours {}
      if {[llength $quadrant_taps] > 1} {
        set detours [detoured_taps $tree $root_point 0.0 $root_point $::top_detour_limit]
      }
      if {![llength $detours]} {
        lappend trees $tree
        break
      }
      foreach tap $detours {
        lappend trees [list tap [lindex $tap 0] {} $tap]
        set index [lsearch -exact $quadrant_taps $tap]
        set quadrant_taps [lreplace $quadrant_taps $index $index]
        incr ::top_detached
      }
    }
  }
  return $trees
}


# Way lengths on the grid from a point to the free points of a box of grid points, in um
proc box_distances {from box var} {
  upvar 1 $var distance
  array unset distance
  lassign $box bx0 by0 bx1 by1
  set start [join $from ,]
  set distance($start) 0.0
  set queue [list $from]
  set head 0
  while {$head < [llength $queue]} {
    lassign [lindex $queue $head] ix iy
    incr head
    set d [expr {$distance($ix,$iy) + $::top_grid}]
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set nx [expr {$ix + $dx}]
      set ny [expr {$iy + $dy}]
      if {$nx < $bx0 || $ny < $by0 || $nx > $bx1 || $ny > $by1} {
        continue
      }
      if {[info exists distance($nx,$ny)] || [info exists ::grid_blocked($nx,$ny)]} {
        continue
      }
      set distance($nx,$ny) $d
      lappend queue [list $nx $ny]
    }
  }
}

# The root of a sector's trees: the free point within the box of the sector's taps that makes the
# latest tap earliest, with the trunk's wire at the repeated rate and the sector's trees at the rate of
# a branching way (ns per mm, from the repeated-wire table and the trees of run r16), both along the
# grid round the macros; distances are searched within 400 um of the points

proc sector_root {from regions} {
  set points [concat [list $from] [lmap region $regions {lindex $region 0}]]
  set margin [expr {int(400 / $::top_grid)}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set box [list [expr {max(0, [tcl::mathfunc::min {*}$xs] - $margin)}] [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {min($::grid_nx, [tcl::mathfunc::max {*}$xs] + $margin)}] [expr {min($::grid_ny, [tcl::mathfunc::max {*}$ys] + $margin)}]]
  box_distances $from $box from_distance
  array set reach {}
  foreach region $regions {
    box_distances [lindex $region 0] $box tap_distance
    foreach key [array names tap_distance] {
      if {[info exists reach($key)]} {
        set reach($key) [expr {max($reach($key), $tap_distance($key))}]
      } else {
        set reach($key) $tap_distance($key)
      }
      incr seen($key)
    }
  }
  set best {}
  set best_cost 1e18
  set count [llength $regions]
  set rx [lmap region $regions {lindex [lindex $region 0] 0}]
  set ry [lmap region $regions {lindex [lindex $region 0] 1}]
  set cx0 [tcl::mathfunc::min {*}$rx]
  set cx1 [tcl::mathfunc::max {*}$rx]
  set cy0 [tcl::mathfunc::min {*}$ry]
  set cy1 [tcl::mathfunc::max {*}$ry]
  foreach key [lsort [array names reach]] {
    if {$seen($key) < $count || ![info exists from_distance($key)]} {
      continue
    }
    lassign [split $key ,] kx ky
    if {$kx < $cx0 || $kx > $cx1 || $ky < $cy0 || $ky > $cy1} {
      continue
    }
    set cost [expr {$::top_trunk_rate * $from_distance($key) + $::top_branch_rate * $reach($key)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $kx $ky]
    }
  }
  if {$best eq ""} {
    error "clock_top: no root for a sector of $count taps"
  }
  return $best
}

# Split regions into a number of groups of equal count, cutting across the longer side each time
proc split_regions {regions count} {
  set sinks {}
  foreach region $regions {
    lassign [grid_location [lindex $region 0]] x y
    lappend sinks [list $x $y 1 $region]
  }
  set groups {}
  set pending [list [split_sinks $sinks $count]]
  while {[llength $pending]} {
    set tree [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lindex $tree 0] eq "leaf"} {
      lappend groups [lmap member [lindex $tree 1] {lindex $member 3}]
    } else {
      lappend pending [lindex $tree 1] [lindex $tree 2]
    }
  }
  return $groups
}

# From a sector's root, either join its taps by trees of shortest ways, or split it again into
# sub-sectors, each reached by an unbranched trunk from this root to its own root
proc place_sector {from net inverters length regions levels} {
  if {$levels == 0 || [llength $regions] <= $::top_subsectors} {
    foreach tree [quadrant_trees $from $regions] {
      place_ways $from $tree $net $inverters $length
    }
    return
  }
  set subsectors [split_regions $regions $::top_subsectors]
  if {$::net_load($net) + [llength $subsectors] * $::top_input_wire > $::top_trunk_load} {
    set net [add_stage $from $net]
    incr inverters
  }
  foreach subsector $subsectors {
    set root [sector_root $from $subsector]
    set first [add_stage $from $net]
    lassign [place_trunk $from $root $first [expr {$inverters + 1}]] sub_net sub_inverters sub_length
    place_sector $root $sub_net $sub_inverters [expr {$length + $sub_length}] $subsector [expr {$levels - 1}]
  }
}

# An unbranched way from a point to another with a stage wherever the net would carry more than a
# stage's load; returns {net inverters length}
proc place_trunk {from to input inverters} {
  set way [grid_search $from $to]
  set net $input
  set length 0.0
  foreach step [lrange $way 1 end] {
    set length [expr {$length + $::top_grid}]
    if {$::net_load($net) + $::top_grid > $::top_trunk_load} {
      set net [add_stage $step $net]
      incr inverters
    }
    set ::net_load($net) [expr {$::net_load($net) + $::top_grid}]
  }
  return [list $net $inverters $length]
}

proc add_stage {point input} {
  set ::net_load($input) [expr {[info exists ::net_load($input)] ? $::net_load($input) + $::top_input_wire : $::top_input_wire}]
  set net [place_top_cell clock_top_[incr ::top_count] $::top_cell $input [grid_location $point]]
  set ::net_load($net) 0.0
  lappend ::top_nets $net
  return $net
}

# Walk the tree from a point, starting a stage wherever the net that drives the way would carry more
# than a stage's load of wire and inputs, counted over all its branches; taps are ended later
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
    lappend ::tap_points [list $net [expr {$::top_stage_load - $::net_load($net) + $::top_input_wire}] $point $tap $length $inverters]
    return
  }
  foreach child $children {
    place_ways $point $child $net $inverters $length
  }
}

# Leaf drivers of a tap's region, one for each tile of at most a given count: {x y 1 inputs}
proc tap_leaf_groups {tap} {
  set inputs [lindex $tap 1]
  set loads [lmap input $inputs {list [lindex $input 0] [lindex $input 1] [lindex $input 3]}]
  set leaves {}
  foreach group [group_sinks $loads $::leaf_tile $::leaf_inputs] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    lappend leaves [list $x $y 1 $group]
  }
  return $leaves
}

# Tap stages that a tap needs so that none drives more than a stage's load
proc tap_parts {point tap} {
  set leaves [tap_leaf_groups $tap]
  set parts [expr {max(1, int(ceil([star_load $point $leaves] / $::top_stage_load)))}]
  return [expr {min($parts, [llength $leaves], int($::top_stage_load / $::top_input_wire) - 1)}]
}

# Wire and inputs that a driver at a point carries to some leaf drivers, counted as a star
proc star_load {point leaves} {
  lassign [grid_location $point] x0 y0
  set load 0.0
  foreach leaf $leaves {
    lassign $leaf x y
    set load [expr {$load + abs($x - $x0) + abs($y - $y0) + $::top_input_wire}]
  }
  return $load
}

# End each way at its tap: the leaf drivers of the tap's region are split into groups that one stage
# can drive, each group gets its own tap stage at the tap, and the tap ends on an odd count of inverters
proc place_taps {} {
  foreach entry $::tap_points {
    lassign $entry net left point tap length inverters
    set leaves [tap_leaf_groups $tap]
    set parts [tap_parts $point $tap]
    while {$left < $parts * $::top_input_wire || ($inverters + 1) % 2 == 0} {
      set net [add_stage $point $net]
      incr inverters
      set left $::top_stage_load
    }
    if {$parts == 1} {
      set pending [list [list leaf $leaves]]
    } else {
      set pending [list [split_sinks $leaves $parts]]
    }
    while {[llength $pending]} {
      set tree [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[lindex $tree 0] ne "leaf"} {
        lappend pending [lindex $tree 1] [lindex $tree 2]
        continue
      }
      set tap_net [add_stage $point $net]
      set members [lindex $tree 1]
      set first [llength $::top_leaves]
      foreach leaf $members {
        lassign $leaf x y weight group
        set leaf_net [place_top_cell clock_leaf_[incr ::top_leaf_count] $::top_cell $tap_net [grid_location [free_point $x $y]]]
        lappend ::top_leaves [lindex $::top_insts end]
        foreach load $group {
          set pin [lindex $load 2]
          $pin disconnect
          $pin connect $leaf_net
        }
      }
      lappend ::top_taps [list $tap_net {} $length [expr {$inverters + 1}]]
      lappend ::tap_leaves [lrange $::top_leaves $first end]
    }
  }
}

# Build the tree from a clock port to a number of taps, with leaf drivers of at most some inputs a tile
proc build_clock_tree {port_name taps leaf_tile leaf_inputs} {
  set ::top_insts {}
  set ::top_nets {}
  set ::top_taps {}
  set ::top_leaves {}
  set ::top_count 0
  set ::top_leaf_count 0
  set ::tap_points {}
  set ::tap_leaves {}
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

  # The regions are grouped into sectors of equal count. From the pin, an unbranched trunk runs to a
  # root in each sector, and trees of shortest ways join the sector's taps from there, one for each
  # quadrant around the root.
  set pin_box [$port getBBox]
  set pin_point [free_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::top_dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::top_dbu}]]
  foreach pin [$port_net getITerms] {
    $pin disconnect
  }
  array unset ::net_load
  set root_net [add_stage $pin_point $port_net]
  set sectors [split_regions $regions $::top_sectors]
  # A fan-out stage at the pin for every group of four trunks
  set fan_nets {}
  for {set i 0} {$i < ($::top_sectors + 3) / 4} {incr i} {
    lappend fan_nets [add_stage $pin_point $root_net]
  }
  set index 0
  foreach sector $sectors {
    set centre [sector_root $pin_point $sector]
    set first [add_stage $pin_point [lindex $fan_nets [expr {$index / 4}]]]
    incr index
    lassign [place_trunk $pin_point $centre $first 3] net inverters length
    place_sector $centre $net $inverters $length $sector $::top_sector_levels
  }
  set ::leaf_tile $leaf_tile
  set ::leaf_inputs $leaf_inputs
  place_taps
  set lengths [lmap tap $::top_taps {lindex $tap 2}]
  set counts [lmap tap $::top_taps {lindex $tap 3}]
  puts [format "clock_top: pin to tap %.0f to %.0f um, %d to %d inverters" [tcl::mathfunc::min {*}$lengths] \
    [tcl::mathfunc::max {*}$lengths] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
  puts "clock_top: [expr {[llength $::top_insts] - [llength $::top_leaves]}] tree stages, [llength $::top_taps] taps, [llength $::top_leaves] leaf drivers"
  puts "clock_top: $::top_detached taps given a way of their own from their root, past a detour of $::top_detour_limit um"
}

# Latest arrival at a pin of the tree from the clock's rising edge, of either polarity
proc edge_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 4 [sta::find_pin $pin_name]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} $text -> rise_early rise_late fall_early fall_late]} {
    error "clock_top: no arrival at $pin_name"
  }
  return [expr {$rise_late ne "---" ? $rise_late : $fall_late}]
}

# Delay the early taps toward the latest register arrival with a chain of clock buffers between the
# tap's last stage and its net: small buffers, which draw a third of a large one's power for a similar
# delay, and one large buffer at the end, which drives the tap's leaf drivers. A later round lengthens
# a chain at its head.
proc pad_taps {small large small_step large_step {target {}}} {
  set arrivals [lmap leaves $::tap_leaves {tcl::mathfunc::max {*}[leaf_latencies $leaves]}]
  set latest [expr {$target eq "" ? [tcl::mathfunc::max {*}$arrivals] : $target}]
  set padded 0
  foreach tap $::top_taps arrival $arrivals {
    set net [lindex $tap 0]
    set early [expr {$latest - $arrival}]
    set name [$net getName]

    # Lengthen a padded tap's chain ahead of its first buffer
    if {[info exists ::pad_head($name)]} {
      set count [expr {int(floor($early / $small_step))}]
      if {$count <= 0} {
        continue
      }
      set head_pin [$::pad_head($name) findITerm A]
      set chain [$head_pin getNet]
      set location [instance_centre $::pad_head($name)]
      $head_pin disconnect
      for {set pad 1} {$pad <= $count} {incr pad} {
        set chain [place_top_cell clock_pad_[incr ::top_pad_count] $small $chain $location]
        if {$pad == 1} {
          set first [lindex $::top_insts end]
        }
        incr padded
      }
      $head_pin connect $chain
      set ::pad_head($name) $first
      continue
    }

    # Pad a tap with small buffers and one large one
    if {$early < $large_step} {
      continue
    }
    set count [expr {int(floor(($early - $large_step) / $small_step))}]
    set driver_pin [$net getFirstOutput]
    set location [instance_centre [$driver_pin getInst]]
    $driver_pin disconnect
    set chain [odb::dbNet_create $::top_block "${name}_pad[incr ::top_pad_count]"]
    $driver_pin connect $chain
    for {set pad 1} {$pad <= $count + 1} {incr pad} {
      set master [expr {$pad <= $count ? $small : $large}]
      set output [place_top_cell clock_pad_[incr ::top_pad_count] $master $chain $location]
      if {$pad == 1} {
        set ::pad_head($name) [lindex $::top_insts end]
      }
      if {$pad == $count + 1} {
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

# Keep repairs off the finished tree, its cells and the nets they drive
# In run r17, where only the cells were kept, repair put buf_12 wire buffers on five stage nets.
proc keep_top_tree {} {
  set_dont_touch [lmap inst $::top_insts {$inst getName}]
  set names {}
  foreach inst $::top_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  set_dont_touch [get_nets $names]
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
