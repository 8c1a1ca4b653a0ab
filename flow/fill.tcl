# Fill beside padded cells

# Put a fill cell into the free site on each side of every cell of the given masters, before the filler runs
# The npc of and2_0 steps up 0.16 um inside its left edge, and that of the tie cell steps down 0.255 um inside
# both edges. A neighbour whose npc meets the shared edge at another height leaves a notch under 0.27 um
# (npc.2), and the filler put decap there in run r14. fill_1 has no npc, so the padding site stays clear.
proc fill_beside {master_names fill_name} {
  set block [ord::get_db_block]
  set fill [[ord::get_db] findMaster $fill_name]
  set width [$fill getWidth]

  # Index cell edges, macros and rows by their lower edge
  set starts [dict create]
  set ends [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set starts "[$box yMin] [$box xMin]" 1
    dict set ends "[$box yMin] [$box xMax]" 1
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }

  # Fill each free side site once
  set placed [dict create]
  set taken 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $master_names} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    foreach side {left right} {
      if {$side eq "left"} {
        set x [expr {[$box xMin] - $width}]
        set neighbour [dict exists $ends "$y [$box xMin]"]
      } else {
        set x [$box xMax]
        set neighbour [dict exists $starts "$y [$box xMax]"]
      }
      if {$neighbour} {
        incr taken
        continue
      }
      if {[dict exists $placed "$y $x"]} {
        continue
      }
      set spans {}
      if {[dict exists $rows $y]} {
        set spans [dict get $rows $y]
      }
      set orient ""
      foreach span $spans {
        lassign $span row_min row_max row_orient
        if {$x >= $row_min && $x + $width <= $row_max} {
          set orient $row_orient
        }
      }
      if {$orient eq ""} {
        continue
      }
      set clear 1
      foreach macro $macros {
        lassign $macro x1 y1 x2 y2
        if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + [$fill getHeight] > $y1} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      set new [odb::dbInst_create $block $fill "PADFILL_[dict size $placed]"]
      $new setOrient $orient
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      dict set placed "$y $x" 1
    }
  }
  puts "fill: [dict size $placed] $fill_name cells beside [join $master_names {, }], $taken sides already taken"
}
