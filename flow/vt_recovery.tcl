# Hook POST_DETAIL_ROUTE_TCL

# Threshold voltages by slack
# Logic cells with setup slack to spare take the next higher threshold
# voltage, SLVT to LVT and LVT to RVT, in batches from the most slack down.
# A batch's cells that end under the guard go back, so every path keeps the
# guard that it had. Twins of one cell share their footprint and pins, so
# the routing stands.
set block [ord::get_db_block]
set db [ord::get_db]
set guard 15.0
set slew_limit 120.0

# Parasitics as the final report extracts them
if {![info exists ::vt_parasitics_read]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_vt.spef
  write_spef $spef
  read_spef $spef
}

proc vt_twin {name} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return {}
}

proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin == "NULL"} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Candidates
# Registers, clock gates, clock-tree cells, port drivers, ties, spares and
# physical cells keep their threshold voltage. A port's load is the top's,
# which the block's timing does not see in full.
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  set name [$master getName]
  if {[regexp {^(SDF|DFF|ICG|TIE|DHL|DLL)} $name]} continue
  if {[string match spare_* [$inst getName]]} continue
  set keep 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL"} continue
    if {[$net getSigType] eq "CLOCK" || ([$iterm isOutputSignal] && [llength [$net getBTerms]] > 0)} {
      set keep 1
    }
  }
  if {$keep || [vt_twin $name] eq {}} continue
  lappend candidates $inst
}
utl::info FLW 951 "[llength $candidates] cells may take a higher threshold voltage."

set changed [dict create]
set worst_before [sta::worst_slack -max]
foreach threshold {300 200 140 100 70 50 35 25} {
  foreach round {1 2} {
    set batch {}
    foreach inst $candidates {
      set twin [vt_twin [[$inst getMaster] getName]]
      if {$twin eq {}} continue
      set twin_master [$db findMaster $twin]
      if {$twin_master == "NULL"} continue
      if {[cell_slack $inst] >= $threshold} {
        lappend batch [list $inst [$inst getMaster]]
        if {![dict exists $changed [$inst getName]]} {
          dict set changed [$inst getName] [$inst getMaster]
        }
        $inst swapMaster $twin_master
      }
    }
    if {$batch == {}} break

    # Take back the cells under the guard or over the slew limit until none is left
    set kept [llength $batch]
    while {1} {
      set back {}
      foreach item $batch {
        lassign $item inst old
        if {[$inst getMaster] eq $old} continue
        if {[cell_slack $inst] < $guard || [output_slew $inst] > $slew_limit} {
          lappend back $item
        }
      }
      if {$back == {}} break
      foreach item $back {
        lassign $item inst old
        $inst swapMaster $old
        if {[$inst getMaster] eq [dict get $changed [$inst getName]]} {
          dict unset changed [$inst getName]
        }
        incr kept -1
      }
    }
    utl::info FLW 952 [format "Threshold %d ps, round %d: %d of %d cells kept the higher threshold voltage." \
      $threshold $round $kept [llength $batch]]
  }
}

# Worst path
# A cell's new input capacitance loads the paths beside it, which can take
# the worst slack below where it stood. Changed cells on or beside the worst
# path go back until it stands there again.
set plain [dict create]
foreach inst $candidates {
  dict set plain [string map {\\ {}} [$inst getName]] [$inst getName]
}
set restored 0
for {set round 0} {$round < 50} {incr round} {
  set worst [sta::worst_slack -max]
  if {$worst >= $worst_before - 0.1} break
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set back 0
  foreach point [get_property $path points] {
    foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
      foreach load [get_pins -quiet -of_objects $net] {
        set cell [get_cells -quiet -of_objects $load]
        if {$cell eq {}} continue
        set name [string map {\\ {}} [get_full_name $cell]]
        if {[dict exists $plain $name]} {
          set name [dict get $plain $name]
        }
        if {[dict exists $changed $name]} {
          set inst [$block findInst $name]
          $inst swapMaster [dict get $changed $name]
          dict unset changed $name
          incr back
        }
      }
    }
  }
  if {$back == 0} break
  incr restored $back
}
utl::info FLW 954 [format "%d changed cells beside the worst path went back; worst slack %.2f ps, %.2f ps before." \
  $restored [sta::worst_slack -max] $worst_before]
utl::info FLW 953 "[dict size $changed] cells keep a higher threshold voltage."

# Setup guard
# Routing can leave the worst path near the specification's 10 ps guard,
# which the views' timer and sign-off read a few ps apart. The logic cells
# of the worst path take the next lower threshold voltage, RVT to LVT and
# LVT to SLVT, one path at a time, until the worst slack clears the target.
set setup_target 14.0
set movable [dict create]
foreach inst $candidates {
  dict set movable [string map {\\ {}} [$inst getName]] $inst
}
proc vt_faster {name} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return {}
}
set faster 0
set worst_before [sta::worst_slack -max]
for {set round 0} {$round < 100} {incr round} {
  if {[sta::worst_slack -max] >= $setup_target} break
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set swapped 0
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq {}} continue
    # Flattened names carry escaped brackets in one of the two, so both are
    # compared without the escapes
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $movable $name]} continue
    set inst [dict get $movable $name]
    set twin [vt_faster [[$inst getMaster] getName]]
    if {$twin eq {} || [$db findMaster $twin] == "NULL"} continue
    $inst swapMaster [$db findMaster $twin]
    incr swapped
  }
  if {$swapped == 0} break
  incr faster $swapped
}
utl::info FLW 955 [format "%d cells on the worst paths took a lower threshold voltage; worst slack %.2f ps, %.2f ps before." \
  $faster [sta::worst_slack -max] $worst_before]

# Scan-enable tree
# Functional timing holds scan_en at 0 by case analysis, and the flow's timer
# then gives the tree's nets no slew, so the passes above and the repair
# before them raise its buffers' threshold voltage freely. Sign-off times the
# slew of every net all the same, and on release 2.1's layout found 334 ps
# against the 320 ps limit at the far load of one RVT BUFx2 leaf (timing of
# the same layout with sign-off's parasitics: 280 ps with that leaf in LVT,
# and no other pin of the tree over 255 ps with all of it in LVT). Every
# buffer of the tree goes back to LVT, the flavour it was built in. Twins
# share their footprint and pins, so the routing stands.
set lowered 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_en_(leaf|branch)_[0-9]+$} [$inst getName]]} continue
  if {[regexp {^(.*)_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin == "NULL"} {
      utl::error FLW 957 "No LVT twin of [[$inst getMaster] getName] for [$inst getName]."
    }
    $inst swapMaster $twin
    incr lowered
  }
}
utl::info FLW 956 "$lowered buffers of the scan-enable tree back to LVT."
report_worst_slack -max
report_worst_slack -min
