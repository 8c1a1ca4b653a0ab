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
