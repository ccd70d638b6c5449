# Hook IO_CONSTRAINTS: every signal pin is placed here and fixed, on M4 on
# the vertical edges and M5 on the horizontal ones. Nothing goes on the
# north or east edge.

source [file join [file dirname [info script]] shape.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Track patterns of the pin layers
foreach {layer axis} {M4 Y M5 X} {
  set coordinates [[$block findTrackGrid [$tech findLayer $layer]] getGrid$axis]
  set track_origin($layer) [ord::dbu_to_microns [lindex $coordinates 0]]
  set track_step($layer) [ord::dbu_to_microns [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]]
}

# Pins of minimum width and area, reaching in from the edge
set pin_length 0.084
set pin_width 0.024

# Ports in bus order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matches [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {$matches == {}} {
      utl::error FLW 801 "No port matches $pattern."
    }
    lappend names {*}$matches
  }
  return $names
}

# Spreads ports evenly over a stretch of one edge, on tracks. The edge is
# given by the side that the die lies on and the edge's coordinate. A
# setback leaves that much room between the pins' outer ends and the edge.
proc place_pin_row {names side edge from to {setback 0}} {
  upvar track_origin track_origin track_step track_step pin_length pin_length pin_width pin_width
  if {$side == "east" || $side == "west"} {
    set layer M4
  } else {
    set layer M5
  }
  set edge [expr {$side == "east" || $side == "north" ? $edge + $setback : $edge - $setback}]
  set count [llength $names]
  set gap [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $gap}]
    set along [expr {$track_origin($layer) + round(($along - $track_origin($layer)) / $track_step($layer)) * $track_step($layer)}]
    switch $side {
      east { set location [list [expr {$edge + $pin_length / 2}] $along]; set size [list $pin_length $pin_width] }
      west { set location [list [expr {$edge - $pin_length / 2}] $along]; set size [list $pin_length $pin_width] }
      north { set location [list $along [expr {$edge + $pin_length / 2}]]; set size [list $pin_width $pin_length] }
      south { set location [list $along [expr {$edge - $pin_length / 2}]]; set size [list $pin_width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# West edge, south to north: test, tone port, clk and rst_n at the middle, APB
set middle [expr {$outline_height / 2}]
set edge_clearance 2.0
set test_pins [ports scan_en test_mode scan_in* scan_out*]
set tone_pins [ports tone_valid tone_ready tone_sof tone_data*]
set apb_pins [ports pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr]
set lower_end [expr {$middle - 2.0}]
set test_end [expr {$edge_clearance + ($lower_end - $edge_clearance) * [llength $test_pins] / ([llength $test_pins] + [llength $tone_pins])}]
place_pin_row $test_pins east 0 $edge_clearance $test_end
place_pin_row $tone_pins east 0 $test_end $lower_end
place_pin_row [ports clk rst_n] east 0 [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_pin_row $apb_pins east 0 [expr {$middle + 2.0}] [expr {$outline_height - $edge_clearance}]

# South edge: each lane's LLR bits under its lane, the handshake between
# lanes 1 and 2
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_lane\D*\d+\D+u_prior\D} [$inst getName]]} {
    incr lanes
  }
}
set lane_bits [expr {[llength [ports llr_data*]] / $lanes}]
set handshake_span 8.0
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign $lane_span($lane) from to
  set from [expr {max($from, $edge_clearance)}]
  set to [expr {min($to, $outline_width - $edge_clearance)}]
  if {$lane == 1} {
    set to [expr {$to - $handshake_span / 2}]
  } elseif {$lane == 2} {
    set from [expr {$from + $handshake_span / 2}]
  }
  set bits {}
  for {set bit [expr {$lane * $lane_bits}]} {$bit < ($lane + 1) * $lane_bits} {incr bit} {
    lappend bits "llr_data\[$bit\]"
  }
  place_pin_row $bits north 0 $from $to
}
place_pin_row [ports llr_valid llr_ready llr_sof] north 0 \
  [expr {$notch_x - $handshake_span / 2}] [expr {$notch_x + $handshake_span / 2}]

# Notch edges: write data on the west one, the rest of the weight port on
# the south one next to the inner corner. The router takes the notch as an
# obstruction, and a wide one, so a pin that ends on its edge is a short,
# and one closer than the wide-metal spacing (0.072 um) a spacing fault.
# These pins stop two track pitches short of it.
set notch_setback(M4) [ord::dbu_to_microns [expr {2 * [[$tech findLayer M4] getPitch]}]]
set notch_setback(M5) [ord::dbu_to_microns [expr {2 * [[$tech findLayer M5] getPitch]}]]
place_pin_row [ports wgt_data*] west $notch_x [expr {$notch_y + $edge_clearance}] [expr {$outline_height - $edge_clearance}] \
  $notch_setback(M4)
place_pin_row [ports wgt_valid wgt_ready wgt_swap wgt_addr*] south $notch_y \
  [expr {$notch_x + $edge_clearance}] [expr {$notch_x + $edge_clearance + 8.0}] $notch_setback(M5)
