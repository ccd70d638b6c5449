# Hook POST_TAPCELL_TCL: port registers and their clock gates, fixed beside their pins

source [file join [file dirname [info script]] shape.tcl]
source [file join [file dirname [info script]] port_paths.tcl]

set block [ord::get_db_block]
set budgeted_ports {tone_* wgt_* llr_*}

# Nearest point of the L-shaped core to a pin, in database units
set ::dbu_core [lmap value [list $core_left $core_bottom $core_right $core_top $core_notch_x $core_notch_y] {
  ord::microns_to_dbu $value
}]
proc core_point {x y} {
  lassign $::dbu_core left bottom right top notch_x notch_y
  set x [expr {min(max($x, $left), $right)}]
  set y [expr {min(max($y, $bottom), $top)}]
  if {$x > $notch_x && $y > $notch_y} {
    if {$x - $notch_x < $y - $notch_y} {
      set x $notch_x
    } else {
      set y $notch_y
    }
  }
  list $x $y
}

# Pins of each register and clock gate
dict for {name registers} [port_registers $budgeted_ports] {
  set box [[$block findBTerm $name] getBBox]
  set point [core_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach inst $registers {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_points([$inst getName]) $point
    } else {
      lappend pin_points([$inst getName]) $point
    }
    lappend registers_of($name) $inst
  }
}

# Free stretches of each row, the taps and end caps taken out
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend rows_at([$box yMin]) [list $row [$box xMin] [$box xMax]]
  set taken([$row getName]) {}
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![info exists rows_at([$box yMin])]} continue
  foreach item $rows_at([$box yMin]) {
    lassign $item row x0 x1
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      lappend taken([$row getName]) [list [$box xMin] [$box xMax]]
    }
  }
}

# Places one cell on the free site nearest to a point, no farther than the
# search reach from it in y
set search_reach [ord::microns_to_dbu 40.0]
proc place_near {inst x y} {
  upvar rows rows taken taken search_reach reach
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach item $rows {
    lassign $item row x0 y0 x1 y1
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$dy > $reach} continue
    set site [[$row getSite] getWidth]
    set left $x0
    foreach interval [concat [lsort -integer -index 0 $taken([$row getName])] [list [list $x1 $x1]]] {
      lassign $interval start end
      if {$start - $left >= $width} {
        set want [expr {$x - $width / 2}]
        set at [expr {min(max($want, $left), $start - $width)}]
        set at [expr {$x0 + (($at - $x0) / $site) * $site}]
        if {$at < $left} {
          incr at $site
        }
        if {$at + $width <= $start} {
          set cost [expr {abs($at + $width / 2 - $x) + $dy}]
          if {$best == {} || $cost < [lindex $best 0]} {
            set best [list $cost $row $at $y0]
          }
        }
      }
      set left [expr {max($left, $end)}]
    }
  }
  if {$best == {}} {
    utl::error FLW 852 "No free site for [$inst getName] near its pins."
  }
  lassign $best cost row at row_y
  $inst setOrient [$row getOrient]
  $inst setLocation $at $row_y
  $inst setPlacementStatus FIRM
  lappend taken([$row getName]) [list $at [expr {$at + $width}]]
}

proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Port registers
# The port budgets leave about 30 um from pin to register, which the placer
# alone did not keep (up to 155 um). Registers of one pin go first, so that
# each bus keeps its order along the edge.
set order {}
foreach name [lsort -dictionary [array names pin_points]] {
  lappend order [list [llength $pin_points($name)] $name]
}
foreach item [lsort -integer -index 0 $order] {
  set name [lindex $item 1]
  place_near [$block findInst $name] {*}[centre $pin_points($name)]
}

# Clock gates
# A gate goes from its pins towards the registers that it clocks, or, where
# these are not fixed, towards the fixed registers that they feed, but no
# farther than the gate reach. The gates of the far LLR slices thus sit
# near llr_ready and drive long gated clocks, which the tree takes from
# earlier in its levels.
set gate_reach [ord::microns_to_dbu 25.0]
proc fixed_points {insts} {
  lmap inst $insts {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
foreach name [lsort -dictionary [array names gate_points]] {
  set gate [$block findInst $name]
  set clocked [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  set anchor [fixed_points $clocked]
  if {$anchor == {}} {
    foreach inst $clocked {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend anchor {*}[fixed_points [registers_fed [$output getNet]]]
        }
      }
    }
  }
  lassign [centre $gate_points($name)] x y
  if {$anchor != {}} {
    lassign [centre $anchor] anchor_x anchor_y
    set distance [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
    set share [expr {$distance > $gate_reach ? double($gate_reach) / $distance : 1.0}]
    set x [expr {round($x + $share * ($anchor_x - $x))}]
    set y [expr {round($y + $share * ($anchor_y - $y))}]
  }
  place_near $gate $x $y
}

# Report
foreach port [lsort -dictionary [array names registers_of]] {
  set box [[$block findBTerm $port] getBBox]
  set worst 0
  foreach inst $registers_of($port) {
    set cell [$inst getBBox]
    set distance [expr {abs(([$cell xMin] + [$cell xMax] - [$box xMin] - [$box xMax]) / 2)
                        + abs(([$cell yMin] + [$cell yMax] - [$box yMin] - [$box yMax]) / 2)}]
    set worst [expr {max($worst, $distance)}]
  }
  set bus [regsub {\[\d+\]$} $port {}]
  if {![info exists farthest($bus)] || $worst > $farthest($bus)} {
    set farthest($bus) $worst
  }
}
foreach bus [lsort [array names farthest]] {
  utl::info FLW 853 [format "Port registers of %s fixed at most %.1f um from their pins." $bus [ord::dbu_to_microns $farthest($bus)]]
}
utl::info FLW 854 "Fixed [array size pin_points] port registers and [array size gate_points] clock gates beside their pins."
