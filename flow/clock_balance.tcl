# Balance of the clk_bus taps on the routed and extracted tree
#
# The clock-tree stage pads the taps toward the latest one on placement estimates of the tree's wires.
# Routed and extracted, the way from the pin to a leaf driver came out up to 0.32 ns faster and up to
# 0.13 ns slower than estimated (run r20; the tree's wire capacitance per net ranged from 0.82 to 1.36
# times the estimate), which widened the registers' arrivals from 0.52 ns at the clock-tree stage to
# 0.77 ns routed. Here each tap's chain of pad buffers is made shorter or longer at its head by small
# pads, on extracted wires of the slow rules, so that every tap reaches its latest register within one
# small pad's delay below the earliest time at which the latest tap can be reached.

set balance_clock clk_bus

# Latest arrival at a pin from the clock's rising edge, of either polarity at the pin; {} if none
proc balance_arrival {pin_name} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 4 [sta::find_pin $pin_name]}
  # A line such as "(clk_bus ^) r ---:--- f 1.9911:2.2007" gives early:late for each edge at the pin
  set latest {}
  foreach line [split $text "\n"] {
    if {[string first "($::balance_clock ^)" $line] != 0} {
      continue
    }
    foreach {match late} [regexp -all -inline {[rf] -?[0-9.]+:(-?[0-9.]+)} $line] {
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
  }
  return $latest
}

proc balance_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets that drive leaf drivers: the taps, in a fixed order
proc balance_tap_nets {} {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_leaf_\d+$} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net ne "NULL"} {
      dict set taps [$net getName] $net
    }
  }
  return [lmap name [lsort -dictionary [dict keys $taps]] {dict get $taps $name}]
}

# The pad buffers in series ahead of a tap, the one that drives the tap first
proc balance_pads {tap} {
  set pads {}
  set net $tap
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clock_pad_\d+$} [[$driver getInst] getName]]} {
      return $pads
    }
    lappend pads [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Latest arrival at the registers and macro pins behind a tap, through leaf drivers, gates and stand-ins
proc balance_tap_latest {tap} {
  set latest {}
  set pending [list $tap]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output {}
      if {[regexp {dlclkp_\d+$} $master]} {
        set output GCLK
      } elseif {[regexp {__(clkbuf|clkinv|buf|inv)_\d+$} $master]} {
        set output [expr {[regexp {inv} $master] ? "Y" : "X"}]
      }
      if {$output ne ""} {
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
        continue
      }
      set arrival [balance_arrival [balance_pin_name $iterm]]
      if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Each tap's latest register, its pads, the delay of its chain, and the median delay of a small pad
proc balance_measure {small} {
  set taps {}
  set delays {}
  foreach tap [balance_tap_nets] {
    set pads [balance_pads $tap]
    set chain 0.0
    if {[llength $pads]} {
      set in [balance_arrival "[[lindex $pads end] getName]/A"]
      set out [balance_arrival "[[lindex $pads 0] getName]/X"]
      if {$in eq "" || $out eq ""} {
        error "clock_balance: no timed arrival through the pads of [$tap getName]"
      }
      set chain [expr {$out - $in}]
    }
    foreach pad $pads {
      if {[[$pad getMaster] getName] ne $small} {
        continue
      }
      set in [balance_arrival "[$pad getName]/A"]
      set out [balance_arrival "[$pad getName]/X"]
      if {$in ne "" && $out ne ""} {
        lappend delays [expr {$out - $in}]
      }
    }
    set latest [balance_tap_latest $tap]
    if {$latest eq ""} {
      error "clock_balance: no register arrival behind tap [$tap getName]"
    }
    lappend taps [list $tap $pads $latest $chain]
  }
  if {[llength $delays] == 0} {
    error "clock_balance: no small pad buffer with a timed arrival"
  }
  set delays [lsort -real $delays]
  return [list $taps [lindex $delays [expr {[llength $delays] / 2}]]]
}

proc balance_connect_supplies {inst} {
  set block [ord::get_db_block]
  foreach {pin supply} {VPWR VPWR VGND VGND VPB VPWR VNB VGND} {
    set supply_net [$block findNet $supply]
    if {$supply_net ne "NULL"} {
      [$inst findITerm $pin] connect $supply_net
    }
  }
}

# Make a tap's pad chain shorter or longer at its head, the end away from the tap, so that the large
# buffer that drives the tap stays; a tap without pads gets a chain that ends in a large buffer. Returns
# the nets to route again.
proc balance_edit {tap pads change small large} {
  set block [ord::get_db_block]

  # Take out pads from the head: the head's driver then drives the head's output net
  if {$change < 0} {
    set count [expr {-$change}]
    for {set index 0} {$index < $count} {incr index} {
      set head [lindex $pads end-$index]
      set input [[$head findITerm A] getNet]
      set output [[$head findITerm X] getNet]
      set driver [$input getFirstOutput]
      $driver disconnect
      odb::dbInst_destroy $head
      odb::dbNet_destroy $input
      $driver connect $output
    }
    return [list $output]
  }

  # Put new pads ahead of the head, or between the tap's driver and the tap where it has none, beside
  # that driver
  if {[llength $pads]} {
    set end_pin [[lindex $pads end] findITerm A]
  } else {
    set end_pin [$tap getFirstOutput]
  }
  set input [$end_pin getNet]
  set driver [$input getFirstOutput]
  set box [[$driver getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $driver disconnect
  set chain [odb::dbNet_create $block "[$tap getName]_balance[incr ::balance_count]"]
  $driver connect $chain
  set touched [list $chain $input]
  for {set pad 1} {$pad <= $change} {incr pad} {
    set master [[ord::get_db] findMaster [expr {$pad == $change && [llength $pads] == 0 ? $large : $small}]]
    set inst [odb::dbInst_create $block $master "clock_pad_[incr ::balance_pad_index]"]
    [$inst findITerm A] connect $chain
    if {$pad == $change} {
      [$inst findITerm X] connect $input
    } else {
      set chain [odb::dbNet_create $block "[$tap getName]_balance[incr ::balance_count]"]
      [$inst findITerm X] connect $chain
      lappend touched $chain
    }
    balance_connect_supplies $inst
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::balance_new $inst
  }
  return $touched
}

# The tree's cells and the nets they drive, by name
proc balance_tree {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_(top|leaf|pad)_\d+$} [$inst getName]]} {
      continue
    }
    lappend cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return [list $cells $nets]
}

# Balance the taps on extracted wires; returns the nets whose wiring must be made again
# The tree is kept from repair (keep_top_tree), which also keeps it from these edits, so that is lifted
# here and set again by balance_keep.
proc balance_clock_taps {rules spef small large} {
  lassign [balance_tree] cells nets
  unset_dont_touch [get_cells $cells]
  unset_dont_touch [get_nets $nets]
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef -corner func_slow $spef
  lassign [balance_measure $small] taps step
  if {$step <= 0.05} {
    error "clock_balance: pad delay of $step ns"
  }
  # The earliest that every tap can be reached: each tap with all its pads taken out
  set target [tcl::mathfunc::max {*}[lmap tap $taps {expr {[lindex $tap 2] - [lindex $tap 3]}}]]
  set ::balance_pad_index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_pad_(\d+)$} [$inst getName] -> index]} {
      set ::balance_pad_index [expr {max($::balance_pad_index, $index)}]
    }
  }
  set ::balance_count 0
  set ::balance_new {}
  set touched {}
  set added 0
  set removed 0
  set latest_before [lmap tap $taps {lindex $tap 2}]
  foreach tap $taps {
    lassign $tap net pads latest
    set change [expr {int(floor(($target - $latest) / $step + 1e-6))}]
    set change [expr {max($change, -[llength $pads])}]
    if {$change == 0} {
      continue
    }
    if {$change > 0} {
      incr added $change
    } else {
      incr removed [expr {-$change}]
    }
    lappend touched {*}[balance_edit $net $pads $change $small $large]
  }
  puts [format "clock_balance: taps reach their registers from %.3f to %.3f ns on extracted wires, pads of %.3f ns;\
    %d pads added and %d taken out toward %.3f ns" [tcl::mathfunc::min {*}$latest_before] \
    [tcl::mathfunc::max {*}$latest_before] $step $added $removed $target]
  return $touched
}

# Keep the new pads where legalization left them, and repairs off the whole tree again
proc balance_keep {} {
  foreach inst $::balance_new {
    $inst setPlacementStatus FIRM
  }
  lassign [balance_tree] cells nets
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
}

# The spread after balancing, on extracted wires
proc balance_report {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef -corner func_slow $spef
  set latest [lmap tap [balance_tap_nets] {balance_tap_latest $tap}]
  puts [format "clock_balance: taps reach their registers from %.3f to %.3f ns after balancing" \
    [tcl::mathfunc::min {*}$latest] [tcl::mathfunc::max {*}$latest]]
}

# Put a clkbuf_8 halfway along a tap net whose leaf drivers read a slew over a share of the limit on
# extracted wires of the slow rules, and route what changed; returns the nets to route again
# A tap whose leaf drivers lie beyond a macro reaches them round it: on run r37 clock_pad_283, a clkbuf_8
# north of the fill buffer's upper macro, drove three leaf drivers south of it over 1.4 mm of met3 and
# met4, and sign-off read 0.832 ns at them against the 0.75 ns limit. The repeater stands halfway along
# the shorter way round the macro that the straight way crosses, and the balance that follows allows for
# its delay.
proc repeat_far_taps {rules spef limit share} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [balance_tree] cells nets
  unset_dont_touch [get_cells $cells]
  unset_dont_touch [get_nets $nets]
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef -corner func_slow $spef
  set_mode func
  set_max_transition [expr {$limit * $share}] [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators}
  read_modes
  set far [dict create]
  foreach {match inst_name} [regexp -all -line -inline {^(clock_leaf_\d+)/A\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $report] {
    set net [[[$block findInst $inst_name] findITerm A] getNet]
    dict set far [$net getName] $net
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^clock_pad_(\d+)$} [$inst getName] -> number]} {
      set index [expr {max($index, $number)}]
    }
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set touched {}
  dict for {name net} $far {
    lassign [balance_centre [[$net getFirstOutput] getInst]] dx dy
    set leaves [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set lx [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex [balance_centre [$leaf getInst]] 0}]] / [llength $leaves]}]
    set ly [expr {[tcl::mathop::+ {*}[lmap leaf $leaves {lindex [balance_centre [$leaf getInst]] 1}]] / [llength $leaves]}]

    # Halfway along the straight way, or along the shorter way round the first macro that it crosses
    set points [list [list $dx $dy] [list $lx $ly]]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set crossed 0
      for {set step 1} {$step < 20} {incr step} {
        set px [expr {$dx + ($lx - $dx) * $step / 20.0}]
        set py [expr {$dy + ($ly - $dy) * $step / 20.0}]
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
          set crossed 1
        }
      }
      if {!$crossed} {
        continue
      }
      if {abs($ly - $dy) >= abs($lx - $dx)} {
        set ways [list [expr {$x0 - 10.0}] [expr {$x1 + 10.0}]]
        set ways [lmap x $ways {list [list $dx $dy] [list $x $dy] [list $x $ly] [list $lx $ly]}]
      } else {
        set ways [list [expr {$y0 - 10.0}] [expr {$y1 + 10.0}]]
        set ways [lmap y $ways {list [list $dx $dy] [list $dx $y] [list $lx $y] [list $lx $ly]}]
      }
      set lengths [lmap way $ways {way_length_of $way}]
      set points [lindex $ways [expr {[lindex $lengths 0] <= [lindex $lengths 1] ? 0 : 1}]]
      break
    }
    lassign [point_halfway $points] x y

    # Drive the leaf drivers from the repeater
    set repeater [odb::dbInst_create $block $master "clock_pad_[incr index]"]
    [$repeater findITerm A] connect $net
    set output [odb::dbNet_create $block "${name}_repeat"]
    [$repeater findITerm X] connect $output
    foreach leaf $leaves {
      $leaf disconnect
      $leaf connect $output
    }
    balance_connect_supplies $repeater
    $repeater setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    lappend ::balance_new $repeater
    assign_ndr -ndr clock_top_rule -net [$output getName]
    set_net_routing -layers met3-met4 [list [$output getName]]
    lappend touched $net $output
    puts [format "clock_balance: %s repeated at (%.1f, %.1f) for %d leaf drivers" $name $x $y [llength $leaves]]
  }
  return $touched
}

proc balance_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc way_length_of {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc point_halfway {points} {
  set left [expr {[way_length_of $points] / 2.0}]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set segment [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$segment >= $left && $segment > 0} {
      set share [expr {$left / $segment}]
      return [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    }
    set left [expr {$left - $segment}]
  }
  return [lindex $points end]
}
