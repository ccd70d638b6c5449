# Hook POST_FLOORPLAN_TCL: every plain flip-flop becomes the kit's scan
# flip-flop of the same drive. Flip-flops with an asynchronous set or clear
# (the reset synchronizers) have no scan twin and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]

# The scan flip-flops (SDFH, SDFL) have only QN. A plain one with QN keeps
# its wiring. One with Q gets an inverter at D, so that QN still gives Q.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge negated drive flavour]} continue
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master == "NULL"} {
    utl::error FLW 821 "No scan flip-flop for $master_name."
  }

  set name [$inst getName]
  set location [$inst getLocation]
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$location != {0 0}} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
  }

  foreach pin {CLK D} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  if {$negated == "N"} {
    set output [$inst findITerm QN]
  } else {
    set output [$inst findITerm Q]
    set d_iterm [$scan_inst findITerm D]
    set d_net [$d_iterm getNet]
    $d_iterm disconnect
    set inverted_net [odb::dbNet_create $block ${name}_d_inverted]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] ${name}_d_inverter]
    [$inverter findITerm A] connect $d_net
    [$inverter findITerm Y] connect $inverted_net
    $d_iterm connect $inverted_net
    incr inverted
  }
  set net [$output getNet]
  $output disconnect
  if {$net != "NULL"} {
    [$scan_inst findITerm QN] connect $net
  }
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect
utl::info FLW 822 "Swapped $swapped flip-flops for scan flip-flops, $inverted of them with an inverter at D."

# The timer drops the exceptions that named a replaced flip-flop, and the
# floorplan's SDC, which every placement step reads, would be written without
# the crossing bounds. Reading the constraints again restores them.
source $::env(BLOCK_SDC)
