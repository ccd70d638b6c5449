# Checks a seven-layer platform copy in the place-and-route tool
#
#   PLATFORM_DIR=... CHECK_DIR=... <place-and-route tool> -exit tech/check_platform.tcl
#
# The copy passes when its LEF stack ends at M7, nothing else in it names a
# layer above M7, and a small register design places, routes and extracts on it
# with the platform's own tracks, RC and router settings.

set platform $::env(PLATFORM_DIR)
set work $::env(CHECK_DIR)
set top_metal M7
set removed_layers {V7 M8 V8 M9 V9 Pad}
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

file mkdir $work

# Layer stack
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/*.lef]] {
  if {![string match *_tech_* $lef]} {
    read_lef $lef
  }
}

set tech [ord::get_db_tech]
set past_top 0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set type [$layer getType]
  if {$past_top && ($type eq "ROUTING" || $type eq "CUT")} {
    fail "layer $name lies above $top_metal"
  }
  if {$name eq $top_metal} {
    set past_top 1
  }
}
if {!$past_top} {
  fail "no layer $top_metal"
}

set top_level [[$tech findLayer $top_metal] getRoutingLevel]
if {[$tech getRoutingLayerCount] != $top_level} {
  fail "[$tech getRoutingLayerCount] routing layers, expected $top_level"
}

foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [lsearch -exact $removed_layers [$layer getName]] >= 0} {
      fail "via [$via getName] uses [$layer getName]"
    }
  }
}

foreach rule [$tech getViaGenerateRules] {
  for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
    set layer [[$rule getViaLayerRule $index] getLayer]
    if {[lsearch -exact $removed_layers [$layer getName]] >= 0} {
      fail "via rule [$rule getName] uses [$layer getName]"
    }
  }
}

# Text settings
# The DRC deck is left out on purpose: it stays as shipped and still reads
# layers 75 to 95, which must then be empty.
set settings [list \
  $platform/config.mk \
  $platform/setRC.tcl \
  $platform/fastroute.tcl \
  $platform/openRoad/make_tracks.tcl \
  $platform/rcx_patterns.rules \
  {*}[glob $platform/openRoad/pdn/*.tcl] \
  {*}[glob $platform/KLayout/*.lyt] \
  {*}[glob $platform/KLayout/*.lyp]]

foreach path $settings {
  set text [read_text $path]
  foreach layer $removed_layers {
    if {[regexp "(^|\[^A-Za-z0-9_\])${layer}(\[^A-Za-z0-9_\]|$)" $text]} {
      fail "[file tail $path] names $layer"
    }
  }
  if {[regexp {(^|[^0-9])(75|80|85|90|95)/[0-9]+} $text match] && [string match *.ly? $path]} {
    fail "[file tail $path] maps GDS layer [string trim $match]"
  }
}

if {![regexp -line {^LayerCount ([0-9]+)} [read_text $platform/rcx_patterns.rules] -> count]
    || $count != $top_level} {
  fail "rcx_patterns.rules does not hold $top_level layers"
}

if {![regexp -line "^export MAX_ROUTING_LAYER +\\??= *$top_metal *$" [read_text $platform/config.mk]]} {
  fail "config.mk does not cap routing at $top_metal"
}

# Small design through the router
set netlist $work/probe.v
set channel [open $netlist w]
puts $channel "module probe (input a, input clk, output y);"
puts $channel "  wire d, q;"
puts $channel "  BUFx2_ASAP7_75t_L u_in (.A(a), .Y(d));"
puts $channel "  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(clk), .D(d), .QN(q));"
puts $channel "  BUFx2_ASAP7_75t_L u_out (.A(q), .Y(y));"
puts $channel "endmodule"
close $channel

set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) $top_metal

read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_verilog $netlist
link_design probe

initialize_floorplan -die_area {0 0 40 40} -core_area {2.16 2.16 37.8 37.8} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $platform/setRC.tcl
source $platform/fastroute.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_initial_place -density 0.5
detailed_placement
global_route
detailed_route -output_drc $work/probe_drc.rpt

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
}
if {$wired == 0} {
  fail "the probe design has no routed net"
}
if {[file size $work/probe_drc.rpt] > 0} {
  fail "the router left violations on the probe design"
}

# Verdict
if {[llength $failures] > 0} {
  puts "platform check failed: [llength $failures] findings in $platform"
  exit 1
}
puts "platform check passed: $platform ends at $top_metal"
