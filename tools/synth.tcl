# gatesyn script of the block, run by tools/tools.mk as
#   gatesyn tools/synth.tcl
# with SYNTH_TOP, SYNTH_FILE_LIST, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS,
# SYNTH_PARAMETERS, SIGNOFF_DIR, PLATFORM_DIR and SRAM_VIEWS in the environment.

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries at the slow corner
# LVT comes first: it sets the units (ps, fF), and the flops and clock gates
# are barred below in the other flavours. The macros' slow views, which the
# build writes from the kit's typical ones (SRAM_VIEWS), come last.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $::env(SRAM_VIEWS)/slow/fakeram_256x64.lib
read_liberty $::env(SRAM_VIEWS)/slow/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# Barred cells
# The platform's own list, less the LVT clock gate that the RTL places. Flops
# without a scan twin (DFFHQx4, the falling-edge ones) are barred, since the
# flow swaps every flop for an SDFH, and so are the RVT and SLVT flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
set_dont_use {DFFHQx4* DFFL* DHL* DLL*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Registers keep their names and their polarity, and constant or equal ones
# stay, so that the sign-off RTL check and eqcheck pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept only to name the cells by their unit in the flat netlist.
# Logic is still optimised across their borders.
set_keep_hierarchy -all -across

# Layout estimate
# SLVT may take at most a quarter of the cells, and its leakage was most of the
# block's, so SLVT is priced well above the default. At 0.11 the first full
# netlist came out at about 19% SLVT; at 0.3, with no SLVT from repair, the
# layout kept 5%.
set_layout_estimate -figures {leak_price 0.3}

# Design
set sources {}
set list_file [open $::env(SYNTH_FILE_LIST) r]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend sources $line
  }
}
close $list_file

set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -G $setting
}
read_slang -top $top {*}$parameters {*}$sources

# The SDC names registers by RTL path with dots, as in the flat netlist. Here
# the kept units are levels, which take "/".
set ::unit_separator /
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

# Revision ties
# The tie cells of ID[7:0] that the RTL places must stay with their names and
# feed the read logic as cells, since only then can a metal change set the
# revision. dont_touch keeps them and their nets out of constant folding.
set revision_ties {}
foreach cell [get_cells -hierarchical -filter {ref_name =~ TIE*} *] {
  if {[string match *revision* [get_full_name $cell]]} {
    lappend revision_ties $cell
  }
}
if {[llength $revision_ties] != 8} {
  error "found [llength $revision_ties] revision tie cells, not 8"
}
set_dont_touch $revision_ties

# Synthesis
# Power has a price beside timing and area, with the inputs toggling at the
# tool's own rate. It gates no clocks itself: the RTL places every clock gate.
# With the workload's port activity instead the lanes' logic came out harder to
# route, for no more saving.
set_clock_gating -off
synthesize -effort high -power 1 -stages $out/stages

write_netlist -flat -paths $out/$top.v
write_reference $out/reference.v
write_register_record -flat $out/registers.tsv

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
report_memories > $out/memories.txt

# The SRAMs' clock to output as read, on the worst path out of each kind
foreach macro {fakeram_256x64 fakeram7_64x256} {
  set instance [lindex [get_cells -hierarchical -filter "ref_name == $macro" *] 0]
  report_checks -from $instance > $out/sram_path_$macro.txt
}

# Cells by unit and by threshold flavour
# A unit is the first module level of a cell's path (u_apply, g_lane[2].u_lane);
# cells outside every unit count as "top".
set units {}
set flavours {L 0 R 0 SL 0}
set total_cells 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set unit top
  regexp {^([^/]+)/} $name -> unit
  set kind logic
  if {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[get_property $cell is_buffer] || [string match TIE* $master]} {
    set kind buffer
  } elseif {[regexp {^(DFF|ASYNC_DFF|SDF)} $master]} {
    set kind flop
  }
  dict incr units "$unit $kind"
  if {![dict exists $units "$unit area"]} {
    dict set units "$unit area" 0.0
  }
  dict set units "$unit area" [expr {[dict get $units "$unit area"] + [get_property $cell area]}]
  if {$kind ne "macro"} {
    incr total_cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict incr flavours $flavour
    }
  }
}

set report [open $out/units.txt w]
puts $report [format "%-22s %8s %8s %8s %8s %6s %12s" unit cells logic flops buffers macros area_um2]
set unit_names [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]]
foreach unit $unit_names {
  foreach kind {logic flop buffer macro} {
    set $kind 0
    if {[dict exists $units "$unit $kind"]} {
      set $kind [dict get $units "$unit $kind"]
    }
  }
  set cells [expr {$logic + $flop + $buffer}]
  puts $report [format "%-22s %8d %8d %8d %8d %6d %12.1f" $unit $cells [expr {$logic + $flop}] \
                  $flop $buffer $macro [dict get $units "$unit area"]]
}
puts $report ""
puts $report "cells $total_cells (macros apart)"
dict for {flavour count} $flavours {
  puts $report [format "flavour %-2s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / max(1, $total_cells)}]]
}
close $report
