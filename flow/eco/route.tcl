# Routing of the touched nets of an ECO alone, in a scratch session from the
# patched DEF, run with ECO_LEFS and ECO_WORK in the environment
#
# The router moves wires of other nets to make way, whatever their status, so
# every untouched signal net becomes a special net here, its shapes special
# wires that the router must route around. Only the touched nets' new wiring
# leaves this session; the splice puts it into the patched DEF.

foreach lef $env(ECO_LEFS) {
  read_lef $lef
}
set work $env(ECO_WORK)
read_def $work/patched.def
set block [ord::get_db_block]

set touched [dict create]
set list_file [open $work/touched_nets.txt r]
while {[gets $list_file line] >= 0} {
  dict set touched [lindex [split $line \t] 0] 1
}
close $list_file

# Untouched wiring as special wires
set start [clock milliseconds]
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  if {[dict exists $touched [string map {\\ {}} [$net getName]]]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 963 "$held nets held as special wires in [expr {[clock milliseconds] - $start}] ms."

# Route
set_routing_layers -signal M2-M7 -clock M2-M7
global_route
detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

write_def $work/routed.def
