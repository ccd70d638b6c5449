# Connectivity of a metal-only ECO on the routed base, run with ECO_DATABASE,
# ECO_DESCRIPTION, ECO_NAME and ECO_WORK in the environment

read_db $env(ECO_DATABASE)
set block [ord::get_db_block]
set eco $env(ECO_NAME)
set work $env(ECO_WORK)
file mkdir $work

proc fail {message} {
  utl::error FLW 960 "ECO $::eco: $message"
}

proc plain {name} {
  string map {\\ {}} $name
}

# Instances by plain name
# A register keeps its RTL name in front of the suffix that synthesis gives
# its cell ($_DFF_P_ and the like), so a description may leave the suffix out.
set instances [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  dict set instances $name $inst
  if {[regexp {^(.*?)\$_[A-Z0-9_]*_$} $name -> register]} {
    dict lappend registers $register $inst
  }
}

proc find_inst {name} {
  if {[dict exists $::instances $name]} {
    return [dict get $::instances $name]
  }
  if {[dict exists $::registers $name]} {
    set found [dict get $::registers $name]
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    fail "$name names [llength $found] registers"
  }
  fail "no instance $name"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend terms $iterm
    }
  }
  return $terms
}

proc term_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[plain [$inst getName]] has no pin $pin"
  }
  return $iterm
}

# Description
set description [open $env(ECO_DESCRIPTION) r]
set spares {}
set near_ports [dict create]
set connections {}
set revisions {}
set number 0
while {[gets $description line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    spare {
      if {[llength $words] == 6 && [lrange $words 3 4] eq {near port}} {
        dict set near_ports [lindex $words 1] [lindex $words 5]
      } elseif {[llength $words] != 3} {
        fail "line $number: spare NAME KIND \[near port PORT\]"
      }
      dict set spares [lindex $words 1] [lindex $words 2]
    }
    connect {
      if {[llength $words] ni {3 4}} { fail "line $number: connect NAME/PIN SOURCE" }
      lappend connections [list $number [lindex $words 1] [lrange $words 2 end]]
    }
    revision {
      if {[llength $words] != 3 || [lindex $words 2] ni {low high}} {
        fail "line $number: revision BIT low|high"
      }
      lappend revisions [lrange $words 1 2]
    }
    default {
      fail "line $number: unknown statement [lindex $words 0]"
    }
  }
}
close $description

# Free spares by kind
# A spare is free while none of its outputs drives a load.
set free [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^spare_g\d+_([a-z0-9]+)_\d+$} $name -> kind]} continue
  set used 0
  foreach iterm [output_terms $inst] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $kind $inst
  }
}

# Sources, read on the base before any change
proc split_pin {text} {
  set slash [string last / $text]
  if {$slash < 1} { fail "$text is no INSTANCE/PIN" }
  list [string range $text 0 [expr {$slash - 1}]] [string range $text [expr {$slash + 1}] end]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name" }
  set net [$bterm getNet]
  # The net inside the port's buffer, where there is one
  set others [lmap iterm [$net getITerms] {set iterm}]
  if {[llength $others] == 1} {
    set inst [[lindex $others 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

set anchors [dict create]
set resolved {}
foreach connection $connections {
  lassign $connection number target source
  lassign [split_pin $target] target_name target_pin
  if {[lindex $source 0] eq "port"} {
    set net [port_net [lindex $source 1]]
    set source_spare {}
    foreach bterm [$net getBTerms] {
      dict lappend anchors $target_name [list bterm $bterm]
    }
    foreach iterm [$net getITerms] {
      dict lappend anchors $target_name [list iterm $iterm]
    }
  } else {
    lassign [split_pin [lindex $source 0]] source_name source_pin
    if {[dict exists $spares $source_name]} {
      set net {}
      set source_spare [list $source_name $source_pin]
    } else {
      set source_inst [find_inst $source_name]
      set net [[term_of $source_inst $source_pin] getNet]
      if {$net eq "NULL"} { fail "line $number: $source_name/$source_pin has no net" }
      set source_spare {}
      dict lappend anchors $target_name [list inst $source_inst]
    }
  }
  if {[dict exists $spares $target_name]} {
    set target_inst {}
    if {$source_spare ne {}} {
      dict lappend links $target_name [lindex $source_spare 0]
      dict lappend links [lindex $source_spare 0] $target_name
    }
  } else {
    set target_inst [find_inst $target_name]
    if {$source_spare ne {}} {
      dict lappend anchors [lindex $source_spare 0] [list inst $target_inst]
    }
  }
  lappend resolved [list $number $target_name $target_pin $target_inst $net $source_spare]
}

# Choice of spares
# A first pass takes each spare, in the order of the description, at the free
# cell of its kind nearest to the centre of the base pins and chosen spares
# that it meets; a spare that meets neither yet waits for a later pass. Ties go
# to the lower name, so a choice never depends on the order of the database.
proc anchor_point {name} {
  set xs {}
  set ys {}
  foreach anchor [expr {[dict exists $::anchors $name] ? [dict get $::anchors $name] : {}}] {
    lassign $anchor kind object
    switch $kind {
      inst { lassign [inst_center $object] x y }
      iterm { lassign [inst_center [$object getInst]] x y }
      bterm {
        set box [$object getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    lappend xs $x
    lappend ys $y
  }
  if {[dict exists $::links $name]} {
    foreach other [dict get $::links $name] {
      if {[dict exists $::chosen $other]} {
        lassign [inst_center [dict get $::chosen $other]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$xs eq {}} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

if {![info exists links]} {
  set links [dict create]
}
set chosen [dict create]
set waiting [dict keys $spares]

# A spare that the description puts near a port, such as a register that
# samples an input, takes the free cell of its kind nearest to the pin and
# keeps it: the port registers' reach holds for a change as for the base.
dict for {name port} $near_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { fail "no port $port for $name" }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set kind [dict get $spares $name]
  if {![dict exists $free $kind] || [dict get $free $kind] eq {}} {
    fail "no free spare of kind $kind for $name"
  }
  set best {}
  foreach inst [dict get $free $kind] {
    lassign [inst_center $inst] ix iy
    set candidate [list [expr {abs($ix - $x) + abs($iy - $y)}] [plain [$inst getName]] $inst]
    if {$best eq {} || [lindex $candidate 0] < [lindex $best 0]
        || ([lindex $candidate 0] == [lindex $best 0] && [lindex $candidate 1] < [lindex $best 1])} {
      set best $candidate
    }
  }
  dict set chosen $name [lindex $best 2]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] [lindex $best 2]]
  set waiting [lsearch -all -inline -not -exact $waiting $name]
}

while {$waiting ne {}} {
  set progress 0
  foreach name $waiting {
    set point [anchor_point $name]
    if {$point eq {}} continue
    lassign $point x y
    set kind [dict get $spares $name]
    if {![dict exists $free $kind] || [dict get $free $kind] eq {}} {
      fail "no free spare of kind $kind for $name"
    }
    set best {}
    foreach inst [dict get $free $kind] {
      lassign [inst_center $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      set candidate [list $distance [plain [$inst getName]] $inst]
      if {$best eq {} || [lindex $candidate 0] < [lindex $best 0]
          || ([lindex $candidate 0] == [lindex $best 0] && [lindex $candidate 1] < [lindex $best 1])} {
        set best $candidate
      }
    }
    dict set chosen $name [lindex $best 2]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] [lindex $best 2]]
    set waiting [lsearch -all -inline -not -exact $waiting $name]
    set progress 1
  }
  if {!$progress} {
    fail "spares [join $waiting {, }] meet no base pin and no chosen spare"
  }
}

# Wire length of the change
# Each new net is counted by its half perimeter, and each spare input on a base
# net by twice the distance to the nearest pin that stays on that net, because
# a branch on a base net loads paths that were closed without it. Base pins that
# the description moves are left out of their old nets.
set moved_pins {}
foreach entry $resolved {
  lassign $entry number target_name target_pin target_inst
  if {$target_inst ne {}} {
    lappend moved_pins "[$target_inst getName]/$target_pin"
  }
}

set new_nets [dict create]
set attachments {}
foreach entry $resolved {
  lassign $entry number target_name target_pin target_inst net source_spare
  if {$target_inst eq {}} {
    set member [list spare $target_name]
  } else {
    set member [concat point [inst_center $target_inst]]
  }
  if {$source_spare ne {}} {
    set driver [lindex $source_spare 0]
    set key [join $source_spare /]
    if {![dict exists $new_nets $key]} {
      dict set new_nets $key [list [list spare $driver]]
    }
    dict lappend new_nets $key $member
  } elseif {$target_inst eq {}} {
    set points {}
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $moved_pins} continue
      lappend points [inst_center [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$points eq {}} { fail "line $number: the source net keeps no pin" }
    lappend attachments [list $target_name $points]
  }
}

proc spare_center {name} {
  inst_center [dict get $::chosen $name]
}

proc change_length {} {
  set total 0
  dict for {key members} $::new_nets {
    set xs {}
    set ys {}
    foreach member $members {
      if {[lindex $member 0] eq "spare"} {
        lassign [spare_center [lindex $member 1]] x y
      } else {
        lassign [lrange $member 1 2] x y
      }
      lappend xs $x
      lappend ys $y
    }
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  foreach attachment $::attachments {
    lassign $attachment name points
    lassign [spare_center $name] x y
    set nearest {}
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    set total [expr {$total + 2 * $nearest}]
  }
  return $total
}

# Then each spare in turn moves to the free cell of its kind, or trades cells
# with a spare of the same kind, wherever that shortens the change as a whole,
# until no move does. The first pass alone can leave a spare by the base pins
# of its inputs while its load sits far off.
set dbu [$block getDbUnitsPerMicron]
set first_length [change_length]
set rounds 0
set improved 1
while {$improved} {
  set improved 0
  incr rounds
  if {$rounds > 50} { fail "the choice of spares does not settle" }
  foreach name [lsort [dict keys $chosen]] {
    if {[dict exists $near_ports $name]} continue
    set kind [dict get $spares $name]
    set current [dict get $chosen $name]
    set best_length [change_length]
    set best_move {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $free $kind]] {
      dict set chosen $name $inst
      set length [change_length]
      if {$length < $best_length} {
        set best_length $length
        set best_move [list free $inst]
      }
    }
    foreach other [lsort [dict keys $chosen]] {
      if {$other eq $name || [dict get $spares $other] ne $kind || [dict exists $near_ports $other]} continue
      set other_inst [dict get $chosen $other]
      dict set chosen $name $other_inst
      dict set chosen $other $current
      set length [change_length]
      if {$length < $best_length} {
        set best_length $length
        set best_move [list trade $other]
      }
      dict set chosen $other $other_inst
    }
    dict set chosen $name $current
    if {$best_move eq {}} continue
    lassign $best_move move target
    if {$move eq "free"} {
      dict set chosen $name $target
      dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $target]
      dict lappend free $kind $current
    } else {
      dict set chosen $name [dict get $chosen $target]
      dict set chosen $target $current
    }
    set improved 1
  }
}
utl::info FLW 964 [format "ECO %s: estimated wire of the change %.1f um after the first pass, %.1f um after %d rounds" \
  $eco [expr {double($first_length) / $dbu}] [expr {double([change_length]) / $dbu}] $rounds]

# Changes
# The router and the repairs may no longer touch these cells, so odb refuses
# to rewire them until dont_touch is lifted for the edit.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne {}} {
    dict set ::touched [plain [$net getName]] $net
  }
}

proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach object [list [$iterm getNet] $net] {
    if {$object ne "NULL" && $object ne {} && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::held_nets $object
    }
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne {}} {
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch $held
}
set held_nets {}

proc spare_net {name pin} {
  set inst [dict get $::chosen $name]
  set iterm [term_of $inst $pin]
  if {![$iterm isOutputSignal]} { fail "$name/$pin is no output" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_${::eco}_${name}_$pin"]
    rewire $iterm $net
  }
  return $net
}

foreach entry $resolved {
  lassign $entry number target_name target_pin target_inst net source_spare
  if {$source_spare ne {}} {
    set net [spare_net {*}$source_spare]
  }
  if {$target_inst eq {}} {
    set target_inst [dict get $chosen $target_name]
  }
  set iterm [term_of $target_inst $target_pin]
  if {[$iterm isOutputSignal]} { fail "line $number: $target_name/$target_pin is an output" }
  rewire $iterm $net
}

# Revision bits
# Each bit has its RTL tie cell and a spare of the opposite level beside it.
# The bit's net goes to the one whose level the description asks for.
foreach revision $revisions {
  lassign $revision bit level
  set pair {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {$name eq "spare_revision_$bit"
        || (![string match spare_* $name] && [regexp {revision\[(\d+)\]} $name -> index]
            && $index == $bit && [string match TIE* [[$inst getMaster] getName]])} {
      lappend pair $inst
    }
  }
  if {[llength $pair] != 2} {
    fail "revision bit $bit has [llength $pair] tie cells"
  }
  set want [expr {$level eq "high" ? "TIEHI*" : "TIELO*"}]
  set net {}
  foreach inst $pair {
    set output [lindex [output_terms $inst] 0]
    if {[$output getNet] ne "NULL"} {
      set net [$output getNet]
      set driver $inst
    }
  }
  if {$net eq {}} { fail "revision bit $bit has no net" }
  if {[string match $want [[$driver getMaster] getName]]} {
    utl::warn FLW 961 "ECO $eco: revision bit $bit is already $level"
    continue
  }
  set other [lindex [lsearch -all -inline -not -exact $pair $driver] 0]
  rewire [lindex [output_terms $driver] 0] {}
  rewire [lindex [output_terms $other] 0] $net
}

foreach net $held_nets {
  $net setDoNotTouch 1
}

# Wires of the touched nets
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Records
set table [open $work/spares.tsv w]
puts $table "name\tkind\tinstance\tx_um\ty_um"
foreach name [dict keys $chosen] {
  set inst [dict get $chosen $name]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  puts $table [format "%s\t%s\t%s\t%.3f\t%.3f" $name [dict get $spares $name] [plain [$inst getName]] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $table

set list_file [open $work/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set pins [lmap iterm [$net getITerms] {format %s/%s [plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
  }
  puts $list_file "$name\t[join [lsort $pins] { }]"
}
close $list_file

write_def $work/patched.def
utl::info FLW 962 "ECO $eco: [dict size $chosen] spares taken, [dict size $touched] nets touched."
