# Port buffers
# Sign-off wants a buffer or inverter between every switching port and the
# logic. Timing-driven global placement rebuffers port nets and may leave an
# input wired straight to a flip-flop (pwdata[14], [17] and [25] in one
# trial). Every data input whose one load is no buffer or inverter gets a
# buffer beside its pin, kept by dont_touch from later repairs. The hook
# runs before the first repair and again after the tree's repair.
# Clocks, unused inputs and the inputs that the constraints hold constant
# (scan_en, test_mode) are left alone.
set port_buffer_cell BUFx3_ASAP7_75t_SL
set port_block [ord::get_db_block]
set port_added 0
foreach bterm [$port_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getIoType] != "INPUT"} continue
  if {[$bterm getName] in {clk pclk scan_en test_mode}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first [lindex $loads 0]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB|INV|CKINV)} [[[$first getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer]
  [$port_block findInst [get_full_name $buffer]] setDoNotTouch 1
  utl::info FLW 886 "[$bterm getName] had no buffer: [get_full_name $buffer] added."
  incr port_added
}
utl::info FLW 885 "Port buffers: $port_added added."
