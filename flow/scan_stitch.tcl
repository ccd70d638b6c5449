# Scan chains by location, and the scan_en tree (post_global_place.tcl).
# All pins are fixed at the floorplan, so the flow skips its placement
# without pins, and this is the first placement that the chains can follow.

set block [ord::get_db_block]
set db [ord::get_db]
set clk_chains 31
set pclk_chain 31

# Port behind a pin, through clock gates, buffers and inverters
proc source_port {iterm} {
  global port_of_net
  set net [$iterm getNet]
  set trail {}
  while {$net != "NULL"} {
    set name [$net getName]
    if {[info exists port_of_net($name)]} {
      set port $port_of_net($name)
      break
    }
    lappend trail $name
    set bterms [$net getBTerms]
    if {$bterms != {}} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver {}
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver == {}} {
      set port {}
      break
    }
    set input [$driver findITerm CLK]
    if {$input == "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input == "NULL"} {
      set port {}
      break
    }
    set net [$input getNet]
  }
  if {$net == "NULL"} {
    set port {}
  }
  foreach name $trail {
    set port_of_net($name) $port
  }
  return $port
}

# Position on a Hilbert curve over the die, 1024 steps a side. Cutting the
# curve into pieces gives compact chains of equal length.
set die [$block getDieArea]
set curve_side 1024
set curve_scale [expr {double($curve_side) / max([$die dx], [$die dy])}]
proc curve_index {inst} {
  upvar curve_side side curve_scale scale
  lassign [$inst getLocation] x y
  set x [expr {min($side - 1, int($x * $scale))}]
  set y [expr {min($side - 1, int($y * $scale))}]
  set index 0
  for {set s [expr {$side / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Clock gate of a flip-flop, through buffers and inverters; empty where the
# flip-flop hangs on the ungated tree
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICGx} $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV)x} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Scan flip-flops by clock
set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set clock [source_port [$inst findITerm CLK]]
  if {$clock != "clk" && $clock != "pclk"} {
    utl::error FLW 831 "Scan flip-flop [$inst getName] is clocked from '$clock'."
  }
  if {![$inst isPlaced]} {
    utl::error FLW 833 "Scan flip-flop [$inst getName] is not placed: stitch after global placement."
  }
  lappend flops($clock) [list [curve_index $inst] $inst]
  set ::scan_clock([$inst getName]) $clock
  set ::scan_gate([$inst getName]) [clock_gate $inst]
}

# A synchronizer's first stage samples a flip-flop of the other clock, seen
# through buffers and inverters
proc first_stage {inst} {
  set clock $::scan_clock([$inst getName])
  set net [[$inst findITerm D] getNet]
  while {$net != "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == {}} {
      return 0
    }
    if {[$driver findITerm CLK] != "NULL"} {
      return [expr {[source_port [$driver findITerm CLK]] != $clock}]
    }
    if {![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Curve order, each clock gate's flip-flops in runs
# A hop between flip-flops of two clock gates has no logic, and its clocks
# part above both gates, so the derates on the two gated subtrees take most
# of the hold slack that clock to QN leaves at the fast corner. Such hops
# took three quarters of the hold buffers, and hops within one gate almost
# none. So the curve is cut into windows of gate_window flip-flops, and in
# each window a gate's flip-flops form one run at the place of their median.
# Flip-flops on the ungated tree keep their own places. A run over a whole
# gate would double the scan wire, since the gates' flip-flops interleave.
set gate_window 512
proc gate_order {items window} {
  set items [lsort -integer -index 0 $items]
  set position 0
  set listed {}
  foreach item $items {
    set inst [lindex $item 1]
    set gate $::scan_gate([$inst getName])
    set group "[expr {$position / $window}] $gate"
    if {$gate != {}} {
      lappend positions($group) $position
    }
    lappend listed [list $position $inst $gate $group]
    incr position
  }
  set keyed {}
  foreach entry $listed {
    lassign $entry position inst gate group
    if {$gate == {}} {
      lappend keyed [list $position {} $position $inst]
    } else {
      set run $positions($group)
      lappend keyed [list [lindex $run [expr {[llength $run] / 2}]] $group $position $inst]
    }
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  lmap item [lsort -integer -index 0 $keyed] {lindex $item 3}
}

# Chains in that order: 0 to 30 share the clk domain, 31 takes pclk
set clk_order [gate_order $flops(clk) $gate_window]
set count [llength $clk_order]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  set members($chain) [lrange $clk_order $first $last]
}
set members($pclk_chain) [gate_order $flops(pclk) $gate_window]

# No chain ends on a synchronizer's first stage
set moved 0
foreach chain [array names members] {
  set list $members($chain)
  set position [expr {[llength $list] - 1}]
  while {$position > 0 && [first_stage [lindex $list $position]]} {
    incr position -1
  }
  if {$position < [llength $list] - 1} {
    set members($chain) [concat [lreplace $list $position $position] [list [lindex $list $position]]]
    incr moved
  }
}

# The RTL ties scan_out low: the tie cell and its buffers go
proc remove_if_dead {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL" && [$iterm getSigType] != "CLOCK"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL"} {
      if {[llength [$net getITerms]] > 1 || [$net getBTerms] != {}} {
        return
      }
    }
    if {[$iterm isInputSignal] && $net != "NULL"} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && [$net getBTerms] == {}} {
      remove_if_dead [[lindex [$net getITerms] 0] getInst]
    }
  }
}
proc free_port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_if_dead $inst
    }
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Point of the core nearest a pin's box
proc inside_core {box} {
  set core [[ord::get_db_block] getCoreArea]
  list [expr {max([$core xMin], min([$box xMin], [$core xMax]))}] [expr {max([$core yMin], min([$box yMin], [$core yMax]))}]
}

# Stitch, and the chain order for the shift simulation. The scan flip-flops
# have only QN, so each one passes its bit on inverted. Each scan port meets a
# buffer, as every other port does, the inputs' buffers at their pins.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set table [open [file join [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "."}] scan_chains.tsv] w]
puts $table "chain\tposition\tclock\tinstance"
for {set chain 0} {$chain <= $pclk_chain} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation {*}[inside_core [$port getBBox]]
  $buffer setPlacementStatus PLACED
  set position 0
  foreach inst $members($chain) {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    puts $table "$chain\t$position\t$::scan_clock([$inst getName])\t[string map {\\ {}} [$inst getName]]"
    incr position
  }
  set port_net [free_port_net "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $members($chain) end] getLocation]
  $buffer setPlacementStatus PLACED
}
close $table

# Hops between clock gates and the chains' length, placement estimate
set crossings 0
set length 0
for {set chain 0} {$chain <= $pclk_chain} {incr chain} {
  foreach from [lrange $members($chain) 0 end-1] to [lrange $members($chain) 1 end] {
    if {$::scan_gate([$from getName]) != $::scan_gate([$to getName])} {
      incr crossings
    }
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
}
utl::info FLW 855 [format "Scan chains: %d hops between clock gates, %.1f mm from flip-flop to flip-flop." \
  $crossings [expr {$length / 1e3 / [$block getDbUnitsPerMicron]}]]

# scan_en tree. The functional constraints hold scan_en at 0, so repair
# would leave the net alone. A leaf buffer drives every 32 scan flip-flops
# or clock gates that follow one another on the curve, a branch buffer every
# 16 leaves, each at the centre of its loads, and the port drives the
# branches. The clock gates' test enables were left on the buffers that
# placement had put on scan_en, 50 gates across the die on one of them, and
# their slew broke the library's limit. A group also ends where the curve
# jumps more than span um from the group's first member: a branch whose
# leaves lay at both ends of the die stood at the notch's corner, where it
# was sized down to BUFx2, and its slew broke the limit.
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}
proc tree_level {loads pins group span master prefix driver_net} {
  set block [ord::get_db_block]
  set limit [expr {$span * [$block getDbUnitsPerMicron]}]
  set groups {}
  set members {}
  foreach load $loads {
    if {$members != {}} {
      lassign [[lindex $members 0] getLocation] x0 y0
      lassign [$load getLocation] x1 y1
      if {[llength $members] == $group || abs($x1 - $x0) + abs($y1 - $y0) > $limit} {
        lappend groups $members
        set members {}
      }
    }
    lappend members $load
  }
  lappend groups $members
  set drivers {}
  set number 0
  foreach members $groups {
    set buffer [odb::dbInst_create $block $master ${prefix}_$number]
    set net [odb::dbNet_create $block ${prefix}_net_$number]
    incr number
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [$member findITerm $pins]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}[centre $members]
    $buffer setPlacementStatus PLACED
    lappend drivers $buffer
  }
  foreach buffer $drivers {
    [$buffer findITerm A] connect $driver_net
  }
  return $drivers
}
set gates {}
set old_drivers {}
foreach inst [$block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} continue
  lappend gates [list [curve_index $inst] $inst]
  foreach iterm [[[$inst findITerm SE] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
    }
  }
}
set enabled [lmap item [lsort -integer -index 0 [concat $flops(clk) $flops(pclk) $gates]] {lindex $item 1}]
set scan_enable [[$block findBTerm scan_en] getNet]
set leaves [tree_level $enabled SE 32 30 [$db findMaster BUFx4_ASAP7_75t_L] scan_en_leaf $scan_enable]
set branches [tree_level $leaves A 16 60 [$db findMaster BUFx12_ASAP7_75t_L] scan_en_branch $scan_enable]
# A driver may go with another one that fed it alone, so each is looked up
# by name before it is removed.
foreach name [lsort -unique [lmap inst $old_drivers {$inst getName}]] {
  set inst [$block findInst $name]
  if {$inst != "NULL"} {
    remove_if_dead $inst
  }
}

utl::info FLW 832 "Stitched [llength $clk_order] clk and [llength $members($pclk_chain)] pclk scan flip-flops into [expr {$pclk_chain + 1}] chains, $moved ends moved off a synchronizer; scan_en has [llength $leaves] leaf and [llength $branches] branch buffers for them and [llength $gates] clock gates."
