# Hook POST_FINAL_REPORT_TCL

# Slack by corner
foreach corner {slow fast} {
  foreach side {max min} {
    puts "\nWorst $side path at the $corner corner"
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end
  }
}
report_tns -max
report_tns -min

# SRAM clock to output as each corner's view gives it
foreach corner {slow fast} {
  foreach master {fakeram_256x64 fakeram7_64x256} {
    set macro [get_full_name [lindex [get_cells -filter "ref_name == $master" *] 0]]
    puts "\nSRAM $master clock to output at the $corner corner ($macro)"
    report_dcalc -from [get_pins $macro/clk] -to [get_pins $macro/rd_out\[0\]] -scene $corner -digits 1
  }
}

# Port registers against the mean clock arrival
source [file join [file dirname [info script]] port_paths.tcl]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set window [expr {0.05 * [get_property [get_clocks clk] period]}]
set cells {}
dict for {port registers} [port_registers {tone_* wgt_* llr_*}] {
  foreach inst $registers {
    dict set cells [$inst getName] [string match ICG* [[$inst getMaster] getName]]
  }
}
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  set farthest(0) {0 -}
  set farthest(1) {0 -}
  dict for {name gate} $cells {
    set pin [get_pins -quiet [string map {\\ {}} $name]/CLK]
    if {$pin == {}} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
    set gap [expr {($early + $late) / 2 - $mean}]
    if {abs($gap) > abs([lindex $farthest($gate) 0])} {
      set farthest($gate) [list $gap [get_full_name $pin]]
    }
  }
  puts [format "Clock arrival at the %s corner: mean %.1f ps; port flip-flops up to %+.1f ps from it (%s), their clock gates %+.1f ps (%s); window %.1f ps" \
    $corner $mean {*}$farthest(0) {*}$farthest(1) $window]
}
