# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
if {[info exists ::env(SCAN_MEM_CHAINS)]} {
  set mem_chain_count $::env(SCAN_MEM_CHAINS)
} else {
  set mem_chain_count 1
}
set band_height [expr {50 * $dbu}]

# Find the output pin on a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock net back through buffers, inverters and clock gates to its port
array set clock_of_net {}
proc clock_source {net} {
  set seen {}
  while {1} {
    if {[info exists ::clock_of_net($net)]} {
      set source $::clock_of_net($net)
      break
    }
    lappend seen $net
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set source [[lindex $ports 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {s?dlclkp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] comes from $master [$inst getName]"
    }
  }
  foreach visited $seen {
    set ::clock_of_net($visited) $source
  }
  return $source
}

# Sort the scan flops by clock
# Timing-driven placement may have resized a scan flop to a drive that no plain flop maps to, so they
# are found by name pattern rather than by the swap table
array set flops {}
foreach inst [$block getInsts] {
  if {![regexp {__se?df\w+_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  set location [$inst getLocation]
  set x [lindex $location 0]
  set y [lindex $location 1]
  set band [expr {$y / $band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend flops($clock) [list $band $along $inst]
}

# Falling-edge flops would need their own place in a chain
foreach clock [array names flops] {
  foreach entry $flops($clock) {
    if {[regexp {sdfrtn|sdfbbn} [[[lindex $entry 2] getMaster] getName]]} {
      error "scan_stitch: falling-edge flop [[lindex $entry 2] getName] is not handled"
    }
  }
}

# Share the chains: clk_mem takes the top chains, clk_bus the rest
if {![info exists flops(clk_bus)] || ![info exists flops(clk_mem)] || [array size flops] != 2} {
  error "scan_stitch: expected flops on clk_bus and clk_mem, found [array names flops]"
}
set chains_of(clk_bus) [expr {$chain_count - $mem_chain_count}]
set chains_of(clk_mem) $mem_chain_count
set first_chain(clk_bus) 0
set first_chain(clk_mem) [expr {$chain_count - $mem_chain_count}]

# A chain must not end on a synchronizer's first stage, which may feed only its second stage
proc first_stage {inst} {
  return [regexp {(^|[./])meta(\$|\[|$)} [$inst getName]]
}

# Cut each clock's serpentine order into chains of equal length
set chains {}
foreach clock {clk_bus clk_mem} {
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops($clock)]] {lindex $entry 2}]
  set total [llength $order]
  set count $chains_of($clock)
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$index * $total / $count}]
    set end [expr {($index + 1) * $total / $count - 1}]
    set members [lrange $order $start $end]
    # move the nearest flop that is no first stage to the end of the chain
    for {set back [expr {[llength $members] - 1}]} {$back >= 0 && [first_stage [lindex $members $back]]} {incr back -1} {}
    if {$back >= 0 && $back < [llength $members] - 1} {
      set tail [lindex $members $back]
      set members [lreplace $members $back $back]
      lappend members $tail
    }
    if {[first_stage [lindex $members end]]} {
      error "scan_stitch: chain [expr {$first_chain($clock) + $index}] can only end on a synchronizer"
    }
    lappend chains [list [expr {$first_chain($clock) + $index}] $clock $members]
  }
}

# Give a pin's net, making one if it has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Remove a port's old driver when nothing else reads its output
proc free_output_port {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect
  set driver [driver_of $net]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [$driver getInst]
    set source [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
      set tie [[lindex [$source getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $source
    }
  }
}

# Wire each chain from scan_in through SCD pins to scan_out
set report [open $::env(FLOW_DIR)/scan_chains.txt w]
puts $report "chain clock length first last"
foreach chain $chains {
  lassign $chain index clock members
  set scan_input [$block findBTerm "scan_in\[$index\]"]
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_input connect $previous
  }
  foreach inst $members {
    set shift_input [$inst findITerm SCD]
    $shift_input disconnect
    $shift_input connect $previous
    set previous [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
  }
  free_output_port $scan_output
  $scan_output connect $previous
  puts $report "$index $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  puts "scan_stitch: chain $index on $clock, [llength $members] flops"
}
close $report
