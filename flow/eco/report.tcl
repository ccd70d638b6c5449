# Nets of a metal-only ECO with their routed length and worst slew, and the
# worst setup and hold path through each, at one corner and in one mode

foreach name {ECO_CORNER ECO_LIBERTY ECO_DATABASE ECO_SPEF ECO_SDC ECO_TOUCHED ECO_NETS_TABLE} {
  if {![info exists env($name)] || $env($name) eq ""} {
    utl::error FLW 970 "$name is not set."
  }
}

# Corner, database and parasitics
set corner $env(ECO_CORNER)
define_corners $corner
foreach library $env(ECO_LIBERTY) {
  read_liberty -corner $corner $library
}
read_db $env(ECO_DATABASE)
read_spef -corner $corner $env(ECO_SPEF)

set ::clock_tree_built 1
source $env(ECO_SDC)

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# Touched nets
set names {}
set list_file [open $env(ECO_TOUCHED) r]
while {[gets $list_file line] >= 0} {
  if {[string trim $line] eq ""} continue
  lappend names [lindex [split $line \t] 0]
}
close $list_file
if {$names eq {}} {
  utl::error FLW 971 "$env(ECO_TOUCHED) lists no net."
}

# Worst path of one kind through a net, as slack, start and end, or dashes
# where no constrained path goes through it. Times are in the libraries' unit,
# the picosecond.
proc worst_through {net kind} {
  set paths [find_timing_paths -through $net -path_delay $kind -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  set best {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
    if {$best eq {} || $slack < [lindex $best 0]} {
      set best [list [format %.1f $slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$best eq {}} {
    return [list - - -]
  }
  return $best
}

# Database nets by plain name, as the list has them
set db_nets [dict create]
foreach net [$block getNets] {
  dict set db_nets [string map {\\ {}} [$net getName]] $net
}

set table [open $env(ECO_NETS_TABLE) w]
puts $table "net\tpins\tlength_um\tslew_ps\tsetup_ps\tsetup_from\tsetup_to\thold_ps\thold_from\thold_to"
foreach name $names {
  if {![dict exists $db_nets $name]} {
    utl::error FLW 972 "No net $name in $env(ECO_DATABASE)."
  }
  set db_net [dict get $db_nets $name]

  # Routed length
  set wire [$db_net getWire]
  set length 0.0
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / $microns}]
  }

  # Worst slew over the net's pins
  set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$sta_net eq ""} {
    utl::error FLW 973 "The timer finds no net $name."
  }
  set slew 0.0
  set pins [get_pins -quiet -of_objects $sta_net]
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
  }

  lassign [worst_through $sta_net max] setup setup_from setup_to
  lassign [worst_through $sta_net min] hold hold_from hold_to
  puts $table [join [list $name [llength $pins] [format %.2f $length] [format %.1f $slew] \
    $setup $setup_from $setup_to $hold $hold_from $hold_to] \t]
}
close $table
utl::info FLW 974 "[llength $names] nets of the ECO reported at $corner."
