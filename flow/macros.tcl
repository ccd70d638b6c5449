# Hook MACRO_PLACEMENT_TCL: every macro is placed here, so the macro placer
# that runs after it finds nothing left to place.

source [file join [file dirname [info script]] shape.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Macros by bank, word and lane
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_wstore\D+g_bank\D*(\d+)\D+g_word\D*(\d+)\D.*u_macro} $name -> bank word]} {
    set weight_macro($bank,$word) $name
  } elseif {[regexp {g_lane\D*(\d+)\D+u_prior\D.*u_macro} $name -> lane]} {
    set prior_macro($lane) $name
  } else {
    utl::error FLW 811 "Macro $name belongs to no region of the floorplan."
  }
}
if {[array size weight_macro] != 12} {
  utl::error FLW 812 "Found [array size weight_macro] weight macros, not 12."
}

# A macro's x goes on the site grid. Its y puts its M4 pins on M4 tracks,
# found from the first signal pin of its master.
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_origin [ord::dbu_to_microns [lindex $m4_tracks 0]]
set m4_step [ord::dbu_to_microns [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]
proc pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] != "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
proc put_macro {name x y orientation direction} {
  upvar site_width site_width core_left core_left m4_origin m4_origin m4_step m4_step
  set inst [[ord::get_db_block] findInst $name]
  set offset [pin_offset [$inst getMaster]]
  set x [snap $x $site_width $core_left round]
  set y [expr {[snap [expr {$y + $offset}] $m4_step $m4_origin $direction] - $offset}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# Weight store: word k in column k, bank 0 flush with the north edge and
# bank 1 under it. In each pair of columns the left one is mirrored, so both
# pin edges face the channel between them.
for {set word 0} {$word < 6} {incr word} {
  set pair [expr {$word / 2}]
  set x [expr {$store_west + $pair * (2 * $weight_pitch + $pin_channel + $macro_gap)}]
  if {$word % 2} {
    set x [expr {$x + $weight_pitch + $pin_channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  put_macro $weight_macro(0,$word) $x [expr {$core_top - $weight_height}] $orientation floor
  put_macro $weight_macro(1,$word) $x [expr {$core_top - 2 * $weight_height - $macro_gap}] $orientation floor
}

# Prior tables: pins face their lanes
set under_notch [expr {$core_notch_y - $prior_height}]
foreach {lane x y orientation direction} [list \
    0 [expr {$west_lane_middle - $prior_pitch - $macro_gap / 2}] $core_bottom R0 ceil \
    1 [expr {$west_lane_middle + $macro_gap / 2}] $core_bottom MY ceil \
    2 $core_notch_x $under_notch MY floor \
    3 [expr {$core_right - $prior_pitch}] $under_notch R0 floor] {
  if {[info exists prior_macro($lane)]} {
    put_macro $prior_macro($lane) $x $y $orientation $direction
  }
}

# Regions
# Lanes 2 and 3 are held to their halves of the south-east arm, and weight
# apply to a band under the weight store. Each region grows from the south
# edge (a lane) or from the store (weight apply) until it holds its cells at
# the placement density, with room for the buffers still to come. Others may
# enter a region, so buffers and the small units go where their wires want.
# Lanes 0 and 1 stay free: held to the west arm's south band as well, they
# crowded the output buffer off the LLR pins, and TNS after placement went
# from -23 to -42 ns.
set region_growth 1.15
set density $::env(PLACE_DENSITY)
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}]
proc free_area {x0 y0 x1 y1 macro_boxes} {
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    set dx [expr {min($x1, $mx1) - max($x0, $mx0)}]
    set dy [expr {min($y1, $my1) - max($y0, $my0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - $dx * $dy}]
    }
  }
  return $area
}
proc make_region {name pattern box direction} {
  upvar macro_boxes macro_boxes region_growth growth density density row_height row_height
  set block [ord::get_db_block]
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set needed [expr {$area * $growth / $density}]
  lassign $box x0 y0 x1 y1
  if {$direction > 0} {
    set far $y0
    while {$far < $y1 && [free_area $x0 $y0 $x1 $far $macro_boxes] < $needed} {
      set far [expr {min($y1, $far + $row_height)}]
    }
    set y1 $far
  } else {
    set far $y1
    while {$far > $y0 && [free_area $x0 $far $x1 $y1 $macro_boxes] < $needed} {
      set far [expr {max($y0, $far - $row_height)}]
    }
    set y0 $far
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  foreach inst $members {
    $region addInst $inst
  }
  utl::info FLW 813 [format "Region %s: %d cells, %.0f um2, at %.0f%% in %.2f %.2f %.2f %.2f." $name \
    [llength $members] $area [expr {100 * $area / [free_area $x0 $y0 $x1 $y1 $macro_boxes]}] $x0 $y0 $x1 $y1]
}
# A lane's region holds its prior table's logic too. Left free, the merge
# and read-back multiplexers of lanes 2 and 3 went west towards the register
# block, lane 2's behind its own macro and lane 3's in front of lane 2's pin
# edge, and their 512 data nets a lane crossed lane 2's macro and pin edge,
# where global routing overflowed most.
foreach lane {2 3} {
  if {[info exists prior_macro($lane)]} {
    make_region lane_$lane "^g_lane\\W*$lane\\W+u_(lane|prior)\\W" $lane_region($lane) 1
  }
}
make_region apply {^u_apply\W} $apply_region -1

# Report
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-50s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# Pin edges of the prior macros
# Each prior macro has 256 read and 256 write data pins along one edge, and
# the placer packed the lane's cells right up to them, so global routing
# overflowed in front of that edge. A soft blockage keeps global placement
# out of a strip in front of each pin edge; detailed placement may still
# use it, and the port registers and taps in it stay.
set escape_width 4.0
foreach lane [lsort [array names prior_macro]] {
  set inst [$block findInst $prior_macro($lane)]
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] + [$pin xMax] < 2 * $middle} {
      incr west
    } else {
      incr east
    }
  }
  set halo [$inst getHalo]
  set grow [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
  set width [ord::microns_to_dbu $escape_width]
  if {$east > $west} {
    set x0 [expr {[$box xMax] + $grow}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {[$box xMin] - $grow}]
    set x0 [expr {$x1 - $width}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
  utl::info FLW 815 [format "Prior macro of lane %s: no global placement within %.1f um of its %s pin edge." \
    $lane $escape_width [expr {$east > $west ? "east" : "west"}]]
}
