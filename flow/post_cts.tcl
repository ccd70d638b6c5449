# Hook POST_CTS_TCL

set block [ord::get_db_block]

# Constraints after the tree
# The SDC read again with clock_tree_built set counts every port budget from
# the mean arrival at its clock's registers, so repair sees the real budgets.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)

# Macros on the register tree
# The SRAMs get a small tree of their own, hung on the register tree right
# behind its root buffer and delayed there by whole buffers until they are
# clocked a little ahead of the flip-flops' mean. Being ahead spares hold
# buffers at the macro inputs, whose stages have time to spare, and gives
# the read paths that time.
set macro_lead 20.0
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
  set times [lmap pin $pins {get_property $pin arrival_max}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set flop_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend flop_pins $pin
  }
}
set macro_pins [lmap item $::macro_clocks {get_pins [string map {\\ {}} [lindex $item 0]]/clk}]
set offset [expr {[mean_arrival $macro_pins] - [mean_arrival $flop_pins]}]
set stage [expr {[get_property [get_pins macro_clock_root/Y] arrival_max]
                 - [get_property [get_pins macro_clock_root/A] arrival_max]}]
set delays [expr {max(0, round((-$macro_lead - $offset) / $stage))}]
for {set index 0} {$index < $delays} {incr index} {
  set input [[$macro_root findITerm A] getNet]
  set net [odb::dbNet_create $block macro_clock_delay_$index]
  $net setSigType CLOCK
  [$macro_root findITerm A] disconnect
  [$macro_root findITerm A] connect $net
  clock_buffer macro_clock_delay_$index $input $net
}
global_connect
estimate_parasitics -placement

set flop_mean [mean_arrival $flop_pins]
set offsets [lmap pin $macro_pins {expr {[get_property $pin arrival_max] - $flop_mean}}]
utl::info FLW 872 [format "Macro tree behind %d delay buffers: macros clocked %+.1f to %+.1f ps from the flip-flops' mean." \
  $delays [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
