# Worst min-delay path through every hold buffer of a routed database, one corner

foreach name {HOLD_CORNER HOLD_LIBERTY HOLD_DATABASE HOLD_SDC HOLD_PATHS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    utl::error FLW 941 "$name is not set."
  }
}

# Corner and database
set corner $env(HOLD_CORNER)
define_corners $corner
foreach library $env(HOLD_LIBERTY) {
  read_liberty -corner $corner $library
}
read_db $env(HOLD_DATABASE)

# Parasitics
# A database of the tree stage has no SPEF: there the placement gives wire
# estimates with the platform's layer RC (HOLD_RC), as repair had them.
if {[info exists env(HOLD_SPEF)] && $env(HOLD_SPEF) ne ""} {
  read_spef -corner $corner $env(HOLD_SPEF)
} elseif {[info exists env(HOLD_RC)] && $env(HOLD_RC) ne ""} {
  source $env(HOLD_RC)
  estimate_parasitics -placement
} else {
  utl::error FLW 945 "Neither HOLD_SPEF nor HOLD_RC is set."
}

# Functional constraints after the tree
set ::clock_tree_built 1
source $env(HOLD_SDC)

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend buffers $inst
  }
}
if {$buffers == {}} {
  utl::error FLW 942 "$env(HOLD_DATABASE) holds no instance named hold*."
}

# Kind of a path's end: port, macro or register
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  return register
}

# Clock pin of a register or macro, the clock buffer that drives it and the
# clock gate above it
proc clock_pin {pin} {
  set name [get_full_name [$pin instance]]
  foreach terminal {CLK clk} {
    set clock [get_pins -quiet "$name/$terminal"]
    if {$clock != {}} {
      return $clock
    }
  }
  utl::error FLW 943 "$name has no clock pin."
}
proc clock_net {clock} {
  set pin_name [get_full_name $clock]
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}
proc clock_driver {clock} {
  set net [clock_net $clock]
  set driver [net_driver $net]
  expr {$driver == {} ? [$net getName] : [$driver getName]}
}
proc clock_gate {clock} {
  global gate_of_net
  set net [clock_net $clock]
  set trail {}
  set gate -
  while {$net != "NULL"} {
    set name [$net getName]
    if {[info exists gate_of_net($name)]} {
      set gate $gate_of_net($name)
      break
    }
    lappend trail $name
    set driver [net_driver $net]
    if {$driver == {}} break
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      set gate [$driver getName]
      break
    }
    set input [$driver findITerm A]
    if {$input == "NULL"} break
    set net [$input getNet]
  }
  foreach name $trail {
    set gate_of_net($name) $gate
  }
  return $gate
}

# Clock arrival midway between early and late, which leaves out the derates
proc clock_arrival {clock} {
  expr {([get_property $clock arrival_min_rise] + [get_property $clock arrival_max_rise]) / 2}
}

proc location {pin} {
  upvar microns microns
  if {[$pin is_top_level_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    lassign [$bterm getFirstPinLocation] placed x y
  } else {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / $microns}] [expr {$y / $microns}]
}

set table [open $env(HOLD_PATHS) w]
puts $table [join {buffer master startpoint start_kind endpoint end_kind end_pin end_master slack \
  hold_delay hold_stages other_cells logic_cells launch_clock capture_clock launch_arrival \
  capture_arrival distance launch_leaf capture_leaf launch_gate capture_gate own_delay} \t]

set untimed 0
foreach inst $buffers {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set path [find_timing_paths -through [get_pins $name/A] -path_delay min]
  if {$path == {}} {
    puts $table [join [list $name $master {*}[lrepeat 21 -]] \t]
    incr untimed
    continue
  }

  # Cells between the ends
  # A hold buffer's delay is its own arc, A to Y; the wires stay.
  set points [get_property $path points]
  set hold_delay 0.0
  set hold_stages 0
  set other_cells {}
  set logic_cells 0
  set own_delay 0.0
  set previous_arrival {}
  set previous_cell {}
  foreach point [lrange $points 1 end-1] {
    set pin [get_property $point pin]
    set cell [get_full_name [$pin instance]]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $cell eq $previous_cell} {
      if {[regexp {^hold[0-9]+$} $cell]} {
        set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
        incr hold_stages
        if {$cell eq $name} {
          set own_delay [expr {$arrival - $previous_arrival}]
        }
      } else {
        lappend other_cells $cell
        if {![regexp {^(BUF|HB)} [get_property [$pin instance] ref_name]]} {
          incr logic_cells
        }
      }
    }
    set previous_cell $cell
    set previous_arrival $arrival
  }

  # Ends, clocks and distance
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  if {$start_kind eq "port"} {
    set launch_arrival [get_property [lindex $points 0] arrival]
    set launch_leaf -
    set launch_gate -
  } else {
    set launch_clock_pin [clock_pin $start]
    set launch_arrival [clock_arrival $launch_clock_pin]
    set launch_leaf [clock_driver $launch_clock_pin]
    set launch_gate [clock_gate $launch_clock_pin]
  }
  set capture_clock_pin [get_property $path endpoint_clock_pin]
  set capture_arrival [clock_arrival $capture_clock_pin]
  if {$end_kind eq "port"} {
    set capture_leaf -
    set capture_gate -
  } else {
    set capture_leaf [clock_driver $capture_clock_pin]
    set capture_gate [clock_gate $capture_clock_pin]
  }
  lassign [location $start] start_x start_y
  lassign [location $end] end_x end_y
  set distance [expr {abs($start_x - $end_x) + abs($start_y - $end_y)}]
  if {$end_kind eq "port"} {
    set end_pin -
    set end_master -
  } else {
    set end_pin [get_property $end lib_pin_name]
    set end_master [get_property [$end instance] ref_name]
  }

  puts $table [join [list $name $master [get_full_name $start] $start_kind [get_full_name $end] $end_kind \
    $end_pin $end_master [format %.2f [get_property $path slack]] [format %.2f $hold_delay] $hold_stages \
    [llength $other_cells] $logic_cells [get_name [get_property $path startpoint_clock]] \
    [get_name [get_property $path endpoint_clock]] [format %.2f $launch_arrival] \
    [format %.2f $capture_arrival] [format %.2f $distance] $launch_leaf $capture_leaf $launch_gate \
    $capture_gate [format %.2f $own_delay]] \t]
}
close $table

utl::info FLW 944 "[llength $buffers] hold buffers at the $corner corner, $untimed on no timed min-delay path, written to $env(HOLD_PATHS)."
