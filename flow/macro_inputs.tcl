# Short last hops into the SRAM inputs
#
# An SRAM input on met3 has a gate area of 0.06 um2 in the macros' abstract (technology set-up), so about
# 14 um of met3 joined to it breaks the side-area ratio of 400. Each input has a diode beside it
# (flow/route.tcl). The flow's antenna check credits that diode, and the driver, on met3 too; sign-off's
# antenna check gave them no credit there on run r31 and failed addr0[5] of a line-buffer macro at a ratio
# of 1,690 (the flow read 1,711 against an allowed 2,952). So any macro input whose met3 side-area ratio
# the flow reads above a bound, without counting diodes, gets a buffer of its own beside its diode: the
# net from there to the pin is a few um long, and the long net ends on the buffer's input.

# Macro input pins whose met3 side-area ratio, as the flow reads it, is over a bound: {pin_name location}
proc exposed_macro_inputs {bound} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      with_output_to_variable text {check_antennas -net [$net getName] -verbose}
      # The report gives, for each pin of the net, each layer's ratios; take this pin's met3 side area
      set ratio 0.0
      set in_pin 0
      set layer ""
      foreach line [split $text "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
          set in_pin [expr {[string map {\\ {}} $name] eq [string map {\\ {}} $pin_name]}]
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        } elseif {$in_pin && $layer eq "met3" && [regexp {^\s*Partial area ratio:\s+([0-9.]+)} $line -> value]} {
          set last $value
        } elseif {$in_pin && $layer eq "met3" && [regexp {Required ratio:.*\(Side area\)} $line]} {
          set ratio [expr {max($ratio, $last)}]
        }
      }
      if {$ratio > $bound} {
        # Beside the diode of this input, which stands outside the macro's halo
        set place {}
        foreach other [$net getITerms] {
          if {[string match macro_diode_* [[$other getInst] getName]]} {
            lassign [[$other getInst] getLocation] x y
            set place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
          }
        }
        if {$place eq ""} {
          # No diode on the net (a repair may have moved the input to a net of its own): step out of the
          # macro and its halo across the nearest edge, as the diodes were placed
          set box [$inst getBBox]
          set pin [$iterm getBBox]
          set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
          set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
          set step [expr {round(12.0 * $dbu)}]
          set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
          lassign [lindex [lsort -integer -index 0 $edges] 0] distance dx dy
          set place [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
        }
        lappend found [list $pin_name $place $ratio]
      }
    }
  }
  return $found
}

# Give each such input a buffer of its own at its place; returns the count
proc buffer_macro_inputs {inputs buffer} {
  foreach entry $inputs {
    lassign $entry pin_name place ratio
    insert_buffer -buffer_cell $buffer -load_pins [list [sta::find_pin $pin_name]] -location $place \
      -buffer_name macro_input -net_name macro_input
    puts [format "macro_inputs: %s read a met3 side-area ratio of %.0f; buffered" $pin_name $ratio]
  }
  return [llength $inputs]
}
