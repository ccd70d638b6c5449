# Hook PRE_CTS_TCL

# Clock wire
# The platform prices clock wire at 51 ohm/um, while clock nets are routed
# on M4 to M7 at 12 to 20 ohm/um. The tree is sized for the wire it gets.
set_wire_rc -clock -layer M5

# Macros off the tree
# The SRAMs' clock pins are taken off here, so that the tree is built and
# balanced for the flip-flops alone, and hung on it once it stands
# (post_cts.tcl), clocked a set time ahead of the flip-flops.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    utl::error FLW 861 "Macro [$inst getName] has no connected clock pin."
  }
  lappend ::macro_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 862 "Took [llength $::macro_clocks] macro clock pins off the clock nets."
