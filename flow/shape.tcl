# L-shaped outline and region plan on the row and site grid, sourced by the
# floorplan hooks

# Outline
if {[info exists ::env(OUTLINE_TCL)]} {
  source $::env(OUTLINE_TCL)
} else {
  source [file join [file dirname [info script]] outline.tcl]
}
if {![info exists notch_width]} {
  set notch_width [expr {0.40 * $outline_width}]
}
if {![info exists notch_height]} {
  set notch_height [expr {0.45 * $outline_height}]
}
set notch_x [expr {$outline_width - $notch_width}]
set notch_y [expr {$outline_height - $notch_height}]

# Snaps a coordinate to a grid of the given step and origin
proc snap {value step origin direction} {
  set steps [::tcl::mathfunc::$direction [format %.6f [expr {($value - $origin) / $step}]]]
  expr {$origin + $steps * $step}
}

# Placement grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Core. The margin is four rows and twenty sites (1.08 um), so the rows start
# on the M1 and M2 track patterns of the box origin.
set core_margin [expr {4 * $row_height}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [snap [expr {$outline_width - $core_margin}] $site_width $core_left floor]
set core_top [snap [expr {$outline_height - $core_margin}] $row_height $core_bottom floor]
set core_notch_x [snap [expr {$notch_x - $core_margin}] $site_width $core_left floor]
set core_notch_y [snap [expr {$notch_y - $core_margin}] $row_height $core_bottom floor]

set die_polygon [list 0 0 $outline_width 0 $outline_width $notch_y $notch_x $notch_y $notch_x $outline_height 0 $outline_height]
set core_polygon [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]

# Macro sizes, and the width that each takes in whole sites
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set master_size([$master getName]) [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  }
}
lassign $master_size(fakeram_256x64) weight_width weight_height
lassign $master_size(fakeram7_64x256) prior_width prior_height
set weight_pitch [snap $weight_width $site_width 0 ceil]
set prior_pitch [snap $prior_width $site_width 0 ceil]

# Region plan, west to east. The weight store is three facing pairs of
# columns with a channel at each pair's pin edges, and ends a write-port
# column short of the notch. The west strip is what is left west of it.
set pin_channel [snap 10.0 $site_width 0 round]
set write_column 12.0

# Macros that stand back to back, or bank 1 under bank 0, keep a gap of four
# rows. The supply pins of both macros run out to their edges on M4, so
# abutted macros short VDD to VSS, and a sliver gap breaks the wide-metal
# spacing of M4.
set macro_gap [expr {4 * $row_height}]

set store_east [snap [expr {$notch_x - $write_column}] $site_width $core_left floor]
set store_west [expr {$store_east - 3 * (2 * $weight_pitch + $pin_channel) - 2 * $macro_gap}]

# Lanes 0 and 1 share the west arm's south part, split at its middle, with
# their prior macros back to back at the split on the south edge. Lanes 2
# and 3 share the south-east arm, with their prior macros at its two ends
# under the notch. Weight apply takes a band of at most 28 um under the
# weight store.
set west_lane_middle [snap [expr {($core_left + $notch_x) / 2}] $site_width $core_left round]
set east_lane_middle [snap [expr {($notch_x + $core_right) / 2}] $site_width $core_left round]
set lane_region(2) [list $core_notch_x $core_bottom $east_lane_middle $core_notch_y]
set lane_region(3) [list $east_lane_middle $core_bottom $core_right $core_notch_y]
set store_bottom [expr {$core_top - 2 * $weight_height - $macro_gap}]
set apply_region [list $store_west [snap [expr {$store_bottom - 28.0}] $row_height $core_bottom round] \
  $core_notch_x $store_bottom]

# Stretch of the south edge under each lane that its LLR pins take
set lane_span(0) [list $core_left [expr {$west_lane_middle - $prior_pitch - $macro_gap / 2}]]
set lane_span(1) [list [expr {$west_lane_middle + $prior_pitch + $macro_gap / 2}] $notch_x]
set lane_span(2) [list $notch_x $east_lane_middle]
set lane_span(3) [list $east_lane_middle $core_right]
