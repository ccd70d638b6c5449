# LEF abstract of the block, written from the layout database
#
# write_abstract_lef blocks each layer over the whole bounding box, which would
# close the notch to the top level. Here the obstructions follow the die's
# L polygon, with windows around every pin shape.

read_db $env(VIEWS_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set design [$block getName]

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect_line {rect} {
  return "RECT [join [lmap value $rect {microns $value}]]"
}

# Outline
set outline [$block getDieAreaPolygon]
set outline_points [$outline getPoints]
if {[llength $outline_points] < 4} {
  utl::error FLW 901 "The die area of $design is no polygon."
}
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 902 "The die of $design does not start at the origin."
}

# y intervals inside a rectilinear polygon at x, from its horizontal edges
proc polygon_intervals {points x} {
  set crossings {}
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    if {$y0 == $y1 && min($x0, $x1) <= $x && $x < max($x0, $x1)} {
      lappend crossings $y0
    }
  }
  set crossings [lsort -integer $crossings]
  set intervals {}
  foreach {low high} $crossings {
    lappend intervals [list $low $high]
  }
  return $intervals
}

# Intervals less one interval
proc subtract_interval {intervals low high} {
  set left {}
  foreach interval $intervals {
    lassign $interval y0 y1
    if {$high <= $y0 || $low >= $y1} {
      lappend left $interval
      continue
    }
    if {$y0 < $low} {
      lappend left [list $y0 $low]
    }
    if {$high < $y1} {
      lappend left [list $high $y1]
    }
  }
  return $left
}

# Rectangles that cover the polygon less the holes. The polygon is cut into
# slabs at every x where an edge starts or ends, and equal intervals of
# neighbouring slabs are joined.
proc cover_rects {points holes} {
  set xs {}
  foreach point $points {
    lappend xs [lindex $point 0]
  }
  foreach hole $holes {
    lappend xs [lindex $hole 0] [lindex $hole 2]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set open {}
  for {set index 0} {$index < [llength $xs] - 1} {incr index} {
    set x0 [lindex $xs $index]
    set x1 [lindex $xs $index+1]
    set intervals [polygon_intervals $points $x0]
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $x0 && $x1 <= $hx1} {
        set intervals [subtract_interval $intervals $hy0 $hy1]
      }
    }
    set still_open {}
    dict for {interval start} $open {
      if {$interval in $intervals} {
        dict set still_open $interval $start
      } else {
        lappend rects [list $start [lindex $interval 0] $x0 [lindex $interval 1]]
      }
    }
    foreach interval $intervals {
      if {![dict exists $still_open $interval]} {
        dict set still_open $interval $x0
      }
    }
    set open $still_open
  }
  dict for {interval start} $open {
    lappend rects [list $start [lindex $interval 0] [lindex $xs end] [lindex $interval 1]]
  }
  return $rects
}

# A shape stretched to the nearest edge of the outline that it faces
proc toward_outline {points rect} {
  lassign $rect x0 y0 x1 y1
  set best {}
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] ax ay
    lassign [lindex $points [expr {($index + 1) % $count}]] bx by
    if {$ax == $bx && min($ay, $by) < $y1 && $y0 < max($ay, $by)} {
      if {$ax >= $x1} {
        set found [list [expr {$ax - $x1}] [list $x0 $y0 $ax $y1]]
      } elseif {$ax <= $x0} {
        set found [list [expr {$x0 - $ax}] [list $ax $y0 $x1 $y1]]
      } else {
        continue
      }
    } elseif {$ay == $by && min($ax, $bx) < $x1 && $x0 < max($ax, $bx)} {
      if {$ay >= $y1} {
        set found [list [expr {$ay - $y1}] [list $x0 $y0 $x1 $ay]]
      } elseif {$ay <= $y0} {
        set found [list [expr {$y0 - $ay}] [list $x0 $ay $x1 $y1]]
      } else {
        continue
      }
    } else {
      continue
    }
    if {$best == {} || [lindex $found 0] < [lindex $best 0]} {
      set best $found
    }
  }
  if {$best == {}} {
    return $rect
  }
  return [lindex $best 1]
}

# Signal pins
set pins {}
set pin_shapes {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $layer $rect]
      lappend pin_shapes [list [$box getTechLayer] $rect]
    }
  }
  if {$shapes == {}} {
    utl::error FLW 903 "Port $name has no pin shape."
  }
  set use [expr {[$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  dict set pins $name [list [$bterm getIoType] $use $shapes]
}

# Power pins: the M6 and M7 straps
set supplies {}
foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] ni {M6 M7}} {
        continue
      }
      set rect [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      lappend shapes [list [$layer getName] $rect]
      lappend pin_shapes [list $layer $rect]
    }
  }
  if {$shapes == {}} {
    utl::error FLW 904 "Supply [$net getName] has no strap on M6 or M7."
  }
  dict set supplies [$net getName] [list $use $shapes]
}

# Obstructions
# Each routing layer is blocked over the L, less a window around each pin
# shape that is as wide as the layer's spacing to that shape. The window runs
# on to the outline, because the pins on the notch's edges stand 0.096 um
# inside it and the top level's wires reach them from the notch.
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set holes {}
  foreach item $pin_shapes {
    lassign $item pin_layer rect
    if {$pin_layer ne $layer} {
      continue
    }
    lassign $rect x0 y0 x1 y1
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    set space [$layer getSpacing $width $length]
    lassign [toward_outline $outline_points $rect] x0 y0 x1 y1
    lappend holes [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
  }
  dict set obstructions [$layer getName] [cover_rects $outline_points $holes]
}

# LEF
set lef_file $env(VIEWS_LEF)
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns [$die xMax]] BY [microns [$die yMax]] ;"
# No SYMMETRY: a flipped copy would put the straps off the chip grid, which
# is laid out from the same origin.

foreach name [lsort -dictionary [dict keys $pins]] {
  lassign [dict get $pins $name] direction use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach shape $shapes {
    lassign $shape layer rect
    puts $lef "      LAYER $layer ;"
    puts $lef "        [rect_line $rect] ;"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

dict for {name supply} $supplies {
  lassign $supply use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach layer {M6 M7} {
    set rects {}
    foreach shape $shapes {
      if {[lindex $shape 0] eq $layer} {
        lappend rects [lindex $shape 1]
      }
    }
    if {$rects == {}} {
      continue
    }
    puts $lef "      LAYER $layer ;"
    foreach rect [lsort -index 0 -integer [lsort -index 1 -integer $rects]] {
      puts $lef "        [rect_line $rect] ;"
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

puts $lef "  OBS"
dict for {layer rects} $obstructions {
  puts $lef "    LAYER $layer ;"
  foreach rect $rects {
    puts $lef "      [rect_line $rect] ;"
  }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

set strap_count 0
dict for {name supply} $supplies {
  incr strap_count [llength [lindex $supply 1]]
}
set obstruction_count 0
dict for {layer rects} $obstructions {
  incr obstruction_count [llength $rects]
}
utl::info FLW 905 [format "Abstract of %s, %s x %s um: %d signal pins, %d straps of %s, %d obstructions on %d layers." \
  $design [microns [$die xMax]] [microns [$die yMax]] [dict size $pins] $strap_count \
  [join [dict keys $supplies] " and "] $obstruction_count [dict size $obstructions]]
