# Hook POST_PDN_TCL: more M5 straps in the weight store's pin channels
#
# A row in a pin channel between two weight macros ends 1.08 um from each
# macro with an end cap, and pdngen puts no rail via on a strap that an end
# cap or the macros' halo covers. So the rows of a 10 um channel may reach M5
# at one place only, and the clock buffers that sit there took the block's
# deepest drop, 5 um of rail from their vias. Each channel gets VDD and VSS
# straps, with vias to every rail and M6 strap of their net, until no point
# of a row is more than 3 um from a via of its net.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m2 [[ord::get_db_tech] findLayer M2]
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set strap_width [expr {round(0.12 * $dbu)}]
set pair_step [expr {round(0.192 * $dbu)}]
set clearance [expr {round(0.3 * $dbu)}]
set reach [expr {round(3.0 * $dbu)}]
set stack {}
foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
  lappend stack [$block findVia $name]
}
set m56 [$block findVia VIA56_8_2_66_58]
if {"NULL" in $stack || $m56 == "NULL"} {
  utl::error FLW 803 "The grid has none of the vias that the channel straps use."
}

# The M3 pads of the M2-M3 and M3-M4 vias cross, and M3 takes rectangles
# only, so each stack gets the fill rectangle that pdngen gives its own.
set m3 [[ord::get_db_tech] findLayer M3]
set fill {0 0 0 0}
foreach via [lrange $stack 0 1] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] == $m3} {
      set fill [list [expr {min([lindex $fill 0], [$box xMin])}] [expr {min([lindex $fill 1], [$box yMin])}] \
        [expr {max([lindex $fill 2], [$box xMax])}] [expr {max([lindex $fill 3], [$box yMax])}]]
    }
  }
}

# Pin channels: facing pin edges of two weight macros, about 10 um apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x64"} {
    lappend macros [$inst getBBox]
  }
}
set channels {}
foreach west $macros {
  foreach east $macros {
    set gap [expr {[$east xMin] - [$west xMax]}]
    if {$gap > 5 * $dbu && $gap < 15 * $dbu && [$east yMin] == [$west yMin]} {
      lappend channels [list [$west xMax] [$east xMin] [$west yMin] [$west yMax]]
    }
  }
}

# Shapes of a net: M5 straps by x, M2 rails and M6 straps by their boxes
proc net_shapes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Distance from the stretch of row [left, right] farthest from the columns to
# the nearest one, with the stretch's ends
proc farthest {left right columns} {
  set columns [lsort -integer $columns]
  if {$columns == {}} {
    return [list [expr {$right - $left}] $left $right]
  }
  set best [list [expr {[lindex $columns 0] - $left}] $left [lindex $columns 0]]
  if {$right - [lindex $columns end] > [lindex $best 0]} {
    set best [list [expr {$right - [lindex $columns end]}] [lindex $columns end] $right]
  }
  foreach a [lrange $columns 0 end-1] b [lrange $columns 1 end] {
    if {($b - $a) / 2 > [lindex $best 0]} {
      set best [list [expr {($b - $a) / 2}] $a $b]
    }
  }
  return $best
}

set added 0
foreach channel $channels {
  lassign $channel left right bottom top

  # Rails of the channel's rows and the stretch of x that they cover
  set row_left $right
  set row_right $left
  foreach net {VDD VSS} {
    set rails($net) {}
    foreach rail [net_shapes [$block findNet $net] $m2] {
      lassign $rail x0 y0 x1 y1
      if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
        lappend rails($net) $rail
        set row_left [expr {min($row_left, $x0)}]
        set row_right [expr {max($row_right, $x1)}]
      }
    }
  }
  if {$row_left >= $row_right} continue

  # Straps whose vias can reach the rails: clear of the end caps
  set usable_left [expr {$row_left + $clearance}]
  set usable_right [expr {$row_right - $clearance}]
  set taken {}
  foreach net {VDD VSS} {
    set columns($net) {}
    foreach strap [net_shapes [$block findNet $net] $m5] {
      if {[lindex $strap 1] >= $top || [lindex $strap 3] <= $bottom} continue
      set x [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
      if {$x > $left - $clearance && $x < $right + $clearance} {
        lappend taken $x
      }
      if {$x >= $usable_left && $x <= $usable_right} {
        lappend columns($net) $x
      }
    }
  }

  # Add pairs in the middle of the stretch of row farthest from a via
  for {set round 0} {$round < 2} {incr round} {
    lassign [farthest $row_left $row_right $columns(VDD)] distance a b
    lassign [farthest $row_left $row_right $columns(VSS)] vss_distance vss_a vss_b
    if {$vss_distance > $distance} {
      lassign [list $vss_distance $vss_a $vss_b] distance a b
    }
    if {$distance <= $reach} break
    set x [expr {max($usable_left, min($usable_right - $pair_step, ($a + $b - $pair_step) / 2))}]
    set crowded 0
    foreach other $taken {
      if {abs($other - $x) < $clearance || abs($other - $x - $pair_step) < $clearance} {
        set crowded 1
      }
    }
    if {$crowded} break

    foreach net {VDD VSS} centre [list $x [expr {$x + $pair_step}]] {
      set net_object [$block findNet $net]
      set swire [lindex [$net_object getSWires] 0]
      odb::dbSBox_create $swire $m5 [expr {$centre - $strap_width / 2}] $bottom \
        [expr {$centre + $strap_width / 2}] $top STRIPE
      foreach rail $rails($net) {
        lassign $rail x0 y0 x1 y1
        if {$centre > $x0 && $centre < $x1} {
          set y [expr {($y0 + $y1) / 2}]
          foreach via $stack {
            odb::dbSBox_create $swire $via $centre $y STRIPE
          }
          lassign $fill fx0 fy0 fx1 fy1
          odb::dbSBox_create $swire $m3 [expr {$centre + $fx0}] [expr {$y + $fy0}] \
            [expr {$centre + $fx1}] [expr {$y + $fy1}] DRCFILL
        }
      }
      foreach strap [net_shapes $net_object $m6] {
        lassign $strap x0 y0 x1 y1
        if {$centre > $x0 && $centre < $x1 && $y0 >= $bottom && $y1 <= $top} {
          odb::dbSBox_create $swire $m56 $centre [expr {($y0 + $y1) / 2}] STRIPE
        }
      }
      lappend columns($net) $centre
      lappend taken $centre
    }
    incr added
  }
}
utl::info FLW 802 "Added $added pairs of M5 straps in [llength $channels] weight store pin channels."
