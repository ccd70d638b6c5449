# Spare cells for metal-only fixes, and the opposite tie of each revision bit

# The flow sources hooks inside a procedure, so what the procedures below
# share is global.
global rows_at keepouts lines group_width group_height row_height row_bottom site_width \
  registers origins
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Group contents, in the order the cells are laid out. Every spare is LVT.
set spare_kinds {
  inv   INVx2   2
  nand2 NAND2x1 2
  nor2  NOR2x1  2
  aoi21 AOI21x1 1
  oai21 OAI21x1 1
  aoi22 AOI22x1 1
  ao22  AO22x1  1
  xor2  XOR2x1  1
  buf2  BUFx2   1
  buf4  BUFx4   1
  sdfh  SDFHx1  2
  tielo TIELOx1 3
}
set vt_suffix _ASAP7_75t_L
set tie_loads 12

# Groups and reach
# Every register must have a group within spare_reach (Manhattan, cell
# centres). Groups are placed to spare_reach less a margin, because the
# detailed placer moves registers and spares by a few um. With 64 or 72
# shares the repair after the tree swapped about 21,000 cells to SLVT, over
# the specification's share, to mend the one or two setup misses that hold
# repair had left; 56 did not trip it.
set group_count 56
set spare_reach 30.0
set reach_margin 3.0
set extra_groups_limit 32
set line_width 3.3

# Rows by origin
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_at([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
set row_origins [lsort -integer [array names rows_at]]
set row_bottom [lindex $row_origins 0]

# Macro halos and hard placement blockages; the soft ones in front of the
# prior macros' pin edges take cells in detailed placement
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
  lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_covering {y x0 x1} {
  global rows_at
  if {![info exists rows_at($y)]} {
    return {}
  }
  foreach segment $rows_at($y) {
    lassign $segment left right orient
    if {$left <= $x0 && $x1 <= $right} {
      return $segment
    }
  }
  return {}
}

# Masters and the group's lines
set group_cells {}
foreach {kind name count} $spare_kinds {
  set master [$db findMaster $name$vt_suffix]
  if {$master eq "NULL"} {
    utl::error FLW 891 "No master $name$vt_suffix for spare $kind."
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend group_cells [list $kind $i $master]
  }
}
set lines {}
set line {}
set used 0
set line_limit [expr {round($line_width * $dbu)}]
foreach cell $group_cells {
  set width [[lindex $cell 2] getWidth]
  if {$line ne {} && $used + $width > $line_limit} {
    lappend lines [list $used $line]
    set line {}
    set used 0
  }
  lappend line $cell
  incr used $width
}
lappend lines [list $used $line]
set group_width [tcl::mathfunc::max {*}[lmap item $lines {lindex $item 0}]]
set group_height [expr {[llength $lines] * $row_height}]

# Whether a group fits with its lower left corner here: every line on a row,
# and clear of every keep-out
proc group_fits {x0 y0} {
  global group_width group_height row_height keepouts lines
  set x1 [expr {$x0 + $group_width}]
  set y1 [expr {$y0 + $group_height}]
  for {set k 0} {$k < [llength $lines]} {incr k} {
    if {[row_covering [expr {$y0 + $k * $row_height}] $x0 $x1] eq {}} {
      return 0
    }
  }
  foreach box $keepouts {
    lassign $box left lower right upper
    if {$x0 < $right && $left < $x1 && $y0 < $upper && $lower < $y1} {
      return 0
    }
  }
  return 1
}

# Lower left corner of the clear place nearest to a group centred on a
# point, searched row by row outwards from the point
proc clear_origin {x y} {
  global rows_at group_width group_height row_height row_bottom site_width
  set x_target [expr {$x - $group_width / 2}]
  set y_target [expr {$y - $group_height / 2}]
  set base [expr {round(($y_target - $row_bottom) / double($row_height))}]
  set best {}
  set best_distance {}
  for {set step 0} {$step < 2000} {incr step} {
    if {$best ne {} && ($step - 1) * $row_height > $best_distance} break
    foreach k [lsort -unique [list [expr {$base - $step}] [expr {$base + $step}]]] {
      set y0 [expr {$row_bottom + $k * $row_height}]
      if {![info exists rows_at($y0)]} continue
      foreach segment $rows_at($y0) {
        lassign $segment left right
        set x0 [expr {$left + round(($x_target - $left) / double($site_width)) * $site_width}]
        set x0 [expr {max($left, min($x0, $right - $group_width))}]
        if {$x0 < $left || ![group_fits $x0 $y0]} continue
        set distance [expr {abs($x0 - $x_target) + abs($y0 - $y_target)}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $x0 $y0]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Registers, by the centres of their cells
# Global placement may leave a register over a macro or its halo, where the
# detailed placer cannot keep it, so such a register counts from the nearest
# edge of that keep-out. Counted from inside a prior macro, one register was
# 29 to 32 um from every clear place for a group.
set registers {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout left lower right upper
    if {$x <= $left || $x >= $right || $y <= $lower || $y >= $upper} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $lower}] $x $lower] [list [expr {$upper - $y}] $x $upper]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
  }
  lappend registers [list $x $y [$inst getName]]
}
if {$registers eq {}} {
  utl::error FLW 892 "No placed register to lay the spare groups out by."
}

# Equal shares of the registers, by cutting the larger side at its median
proc split_registers {items parts} {
  if {$parts == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set items [lsort -integer -index $axis [lsort -index 2 $items]]
  set low_parts [expr {$parts / 2}]
  set cut [expr {[llength $items] * $low_parts / $parts}]
  concat [split_registers [lrange $items 0 $cut-1] $low_parts] \
    [split_registers [lrange $items $cut end] [expr {$parts - $low_parts}]]
}

set origins {}
foreach part [split_registers $registers $group_count] {
  set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 0}]] / [llength $part]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part]}]
  set origin [clear_origin $x $y]
  if {$origin eq {}} {
    utl::error FLW 893 "No clear place for a spare group near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um."
  }
  lappend origins $origin
}

# Farthest register from every group centre
proc farthest_register {} {
  global registers origins group_width group_height
  set worst {-1 {}}
  foreach item $registers {
    lassign $item x y
    set nearest {}
    foreach origin $origins {
      set distance [expr {abs([lindex $origin 0] + $group_width / 2 - $x) + abs([lindex $origin 1] + $group_height / 2 - $y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $item]
    }
  }
  return $worst
}

# More groups where a register is still out of reach
set target [expr {($spare_reach - $reach_margin) * $dbu}]
set added 0
while {1} {
  lassign [farthest_register] distance item
  if {$distance <= $target} break
  if {$added >= $extra_groups_limit} {
    utl::error FLW 894 [format "Register %s is still %.1f um from a spare group after %d added groups." \
      [lindex $item 2] [expr {$distance / double($dbu)}] $added]
  }
  set origin [clear_origin [lindex $item 0] [lindex $item 1]]
  if {$origin eq {}} {
    utl::error FLW 895 "No clear place for a spare group near register [lindex $item 2]."
  }
  lappend origins $origin
  incr added
}

# Clock of the spare flip-flops: the ungated net that the register tree starts
# from, past any buffer on the clk port
set clock_net [[$block findBTerm clk] getNet]
while {1} {
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} break
  set load_inst [[lindex $loads 0] getInst]
  if {![regexp {^BUFx} [[$load_inst getMaster] getName]]} break
  set clock_net [[$load_inst findITerm Y] getNet]
}

# Groups
# Inputs go to the group's ties, tie_loads on each; CLK goes on the clock.
# A tie net is spare_gNN_tie_<i>, never its tie's name: a netlist reader
# refuses a cell named as a net.
# Outputs stay open. A dont_touch cell refuses any new connection
# (ODB-0369), so it is set once the group is wired, and the flip-flops get
# it only once the tree stands (post_cts.tcl), because the tree builder
# moves their clock pins.
set group 0
foreach origin $origins {
  lassign $origin x0 y0
  set prefix [format spare_g%02d $group]
  set ties {}
  set inputs {}
  set gates {}
  set line_index 0
  foreach item $lines {
    lassign $item used line
    set y [expr {$y0 + $line_index * $row_height}]
    set x $x0
    set orient [lindex [row_covering $y $x0 [expr {$x0 + $group_width}]] 2]
    foreach cell $line {
      lassign $cell kind i master
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      if {$kind eq "tielo"} {
        lappend ties $inst
        continue
      }
      if {$kind ne "sdfh"} {
        lappend gates $inst
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          lappend inputs $iterm
        }
      }
    }
    incr line_index
  }
  if {[llength $inputs] > [llength $ties] * $tie_loads} {
    utl::error FLW 896 "$prefix has [llength $inputs] inputs for [llength $ties] ties of $tie_loads loads."
  }
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block ${prefix}_tie_$index]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$index * $tie_loads}] [expr {($index + 1) * $tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr index
  }
  foreach inst [concat $gates $ties] {
    $inst setDoNotTouch 1
  }
  incr group
}
set spare_count [expr {$group * [llength $group_cells]}]

lassign [farthest_register] distance item
utl::info FLW 897 [format "Spare cells: %d groups (%d added for reach) of %d cells, %d in all; farthest register %s at %.1f um from its group." \
  $group $added [llength $group_cells] $spare_count [lindex $item 2] [expr {$distance / double($dbu)}]]

# Revision bits
# Each of the eight revision ties gets a tie of the opposite polarity beside
# it, output open, so that a metal change alone can move the bit's net.
set revision_ties {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {![string match *revision* [$inst getName]]} continue
  if {![regexp {^TIE(HI|LO)x1_} [[$inst getMaster] getName]]} continue
  lappend revision_ties $inst
}
if {[llength $revision_ties] != 8} {
  utl::error FLW 898 "Found [llength $revision_ties] revision tie cells, expected 8."
}
foreach inst $revision_ties {
  if {![regexp {revision\D*(\d+)} [$inst getName] -> bit] || $bit > 7 || [info exists revision_bit($bit)]} {
    utl::error FLW 899 "No free bit 0 to 7 in the name of revision tie [$inst getName]."
  }
  set revision_bit($bit) $inst
  set master_name [string map {TIEHI TIELO TIELO TIEHI} [[$inst getMaster] getName]]
  set master [$db findMaster $master_name]
  set spare [odb::dbInst_create $block $master spare_revision_$bit]
  lassign [$inst getLocation] x y
  $spare setOrient [$inst getOrient]
  $spare setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $spare setPlacementStatus PLACED
  $spare setDoNotTouch 1
  utl::info FLW 890 "Revision bit $bit: [$inst getName] ([[$inst getMaster] getName]) beside spare_revision_$bit ($master_name)."
}

global_connect
