# Hook POST_CTS_TCL

set block [ord::get_db_block]

# Constraints after the tree
# The SDC read again with clock_tree_built set counts every port budget from
# the mean arrival at its clock's registers, so repair sees the real budgets.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# Macros on the register tree
# The SRAMs get a small tree of their own, hung on the register tree right
# behind its root buffer and delayed there until they are clocked about
# 35 ps ahead of the flip-flops' mean. Being ahead spares hold buffers at the
# macro inputs, whose stages have time to spare, and gives the read paths
# that time. At 24 to 32 ps ahead they took 615 hold buffers, at 33 to 42 ps 11.
set macro_lead 35.0
set root_net [$block findNet [lindex $::macro_clocks 0 1]]
set root_buffer {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer == {}} {
  utl::error FLW 871 "No root buffer on the clock net [$root_net getName]."
}

proc clock_buffer {name input output} {
  upvar block block root_buffer root_buffer
  set buffer [odb::dbInst_create $block [$root_buffer getMaster] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$root_buffer getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
set macro_root [clock_buffer macro_clock_root [[$root_buffer findITerm Y] getNet] $macro_net]
foreach item $::macro_clocks {
  [[$block findInst [lindex $item 0]] findITerm clk] connect $macro_net
}
clock_tree_synthesis -clk_nets macro_clock {*}$::env(CTS_ARGS)
estimate_parasitics -placement

proc mean_arrival {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set macro_names [lmap item $::macro_clocks {string map {\\ {}} [lindex $item 0]}]
set flop_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_full_name [$pin instance]] ni $macro_names} {
    lappend flop_pins $pin
  }
}
set macro_pins [lmap name $macro_names {get_pins $name/clk}]
proc macro_offset {} {
  upvar macro_pins macro_pins flop_pins flop_pins
  expr {[mean_arrival $macro_pins] - [mean_arrival $flop_pins]}
}

# Delay buffers go in one at a time, each timed: whole tree buffers while the
# next one would not take the macros past the lead, then small ones until the
# macros are within half a small buffer's delay of it. Whole buffers alone
# (about 25 ps at SS) left the macros anywhere within 12 ps of the lead, and
# the hold buffers at their inputs followed where they landed.
proc stage_delay {name} {
  expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}
}
proc add_delay {master} {
  upvar block block macro_root macro_root delays delays root_buffer root_buffer
  set input [[$macro_root findITerm A] getNet]
  set net [odb::dbNet_create $block macro_clock_stage_$delays]
  $net setSigType CLOCK
  [$macro_root findITerm A] disconnect
  [$macro_root findITerm A] connect $net
  set buffer [clock_buffer macro_clock_delay_$delays $input $net]
  $buffer swapMaster $master
  incr delays
  estimate_parasitics -placement
  return $buffer
}
set delays 0
set whole [$root_buffer getMaster]
while {$delays < 8 && [macro_offset] + [stage_delay macro_clock_root] <= -$macro_lead} {
  add_delay $whole
}
set small [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
while {$delays < 12} {
  set buffer [add_delay $small]
  if {[macro_offset] <= -$macro_lead + [stage_delay [$buffer getName]] / 2} continue

  # One small buffer too many: take it back
  set output [[$buffer findITerm Y] getNet]
  [$macro_root findITerm A] disconnect
  [$macro_root findITerm A] connect [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr delays -1
  estimate_parasitics -placement
  break
}
global_connect

set flop_mean [mean_arrival $flop_pins]
set offsets [lmap pin $macro_pins {expr {[get_property $pin arrival_max_rise] - $flop_mean}}]
utl::info FLW 872 [format "Macro tree behind %d delay buffers: macros clocked %+.1f to %+.1f ps from the flip-flops' mean." \
  $delays [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Spare flip-flops
# They are clocked by the tree now, and from here on nothing may touch them.
foreach inst [$block getInsts] {
  if {[string match spare_g*_sdfh_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Hold repair pads no end that meets its margin (tools/hold_repair.tcl)
source [file join [file dirname [info script]] .. tools hold_repair.tcl]

# Repair
repair_timing_helper

# Scan-in ports
# A chain's head sits on a late leaf of the tree, and its SI is fed from the
# port's buffer over a long wire, so hold at the head has little to spare. On
# one layout it passed repair's margin here and ended 4 ps short in shift at
# SS once routed. Buffers go in one at a time ahead of each head's SI until
# its hold slack clears a margin that routing does not eat. scan_in has 4 ns
# of setup on either side in shift and no setup path in func.
set scan_in_margin 20.0
foreach port [get_ports {scan_in[*]}] {
  set added 0
  while {1} {
    set path [find_timing_paths -from $port -path_delay min]
    if {$path == {}} {
      utl::error FLW 877 "No hold path from [get_full_name $port]."
    }
    set slack [get_property $path slack]
    set load [get_property [lindex [get_property $path points] end] pin]
    if {$slack >= $scan_in_margin || $added >= 4} break
    set chain [regsub {.*\[(\d+)\]} [get_full_name $port] {\1}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load \
      -buffer_name scan_in_delay_$chain -net_name scan_in_stage_$chain
    incr added
    estimate_parasitics -placement
  }
  if {$added > 0} {
    utl::info FLW 878 [format "%s: %d delay buffers ahead of %s, hold slack %.1f ps." \
      [get_full_name $port] $added [get_full_name $load] $slack]
  }
}

# Test mode's reset path
# With test_mode high, as in shift mode, rst_n and presetn reach the first
# delay stage of their reset synchronizers through the bypass gate, timed as
# any input of their clock with a minimum input delay of 0. The functional
# constraints hold test_mode low, so repair never sees that path. Here it is
# opened, with the shift mode's minimum input delay, and buffers go in one at
# a time ahead of the bypass gate's pin until its hold slack clears the margin.
# The synchronizers' asynchronous clears keep the false hold path that both
# modes give them.
set test_reset_margin 30.0
set_case_analysis 1 [get_ports test_mode]
foreach {port sync budget} [list rst_n u_clk_reset $clk_budget presetn u_pclk_reset $pclk_budget] {
  set_input_delay {*}$budget -min 0 [get_ports $port]
  set endpoint [get_pins "$sync.delay1_q\$_DFF_P_/D"]
  set added 0
  while {1} {
    set path [find_timing_paths -from [get_ports $port] -to $endpoint -path_delay min]
    if {$path == {}} {
      utl::error FLW 874 "No path from $port to [get_full_name $endpoint] with test_mode high."
    }
    set slack [get_property $path slack]
    # The bypass gate's input: the third point from the end, ahead of the
    # gate's output and the flip-flop's D.
    set points [get_property $path points]
    set load [get_property [lindex $points end-2] pin]
    if {$slack >= $test_reset_margin || $added >= 8} break
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load \
      -buffer_name ${sync}_test_delay -net_name ${sync}_test_stage
    incr added
    estimate_parasitics -placement
  }
  utl::info FLW 875 [format "%s in test mode: %d delay buffers ahead of %s, hold slack %.1f ps." \
    $port $added [get_full_name $load] $slack]
  if {$slack < $test_reset_margin} {
    utl::warn FLW 876 "$port in test mode stays under the hold margin of $test_reset_margin ps."
  }
  unset_input_delay -min -clock [lindex $budget 1] [get_ports $port]
}
set_case_analysis 0 [get_ports test_mode]


source [file join [file dirname [info script]] port_buffers.tcl]

detailed_placement
check_placement -verbose
