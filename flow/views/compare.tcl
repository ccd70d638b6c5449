# Flat timing at the ports of the routed block, to set beside the timing model

set corner $env(VIEWS_CORNER)
define_corners $corner
foreach library $env(VIEWS_LIBERTY) {
  read_liberty -corner $corner $library
}
read_db $env(VIEWS_DATABASE)
read_spef -corner $corner $env(VIEWS_SPEF)

set ::clock_tree_built 1
source $env(VIEWS_SDC)

# Reference of the model
# The model counts every port arc and check from the ideal clock edge, with no
# port delay and no clock uncertainty, so the flat paths get the same. Output
# delays are zeroed too, because the CRPR of their reference pin could make a
# path other than the latest the worst at its port.
set_clock_uncertainty 0 [get_clocks {clk pclk}]
set port_groups {
  clk  {tone_*}
  clk  {wgt_*}
  clk  {llr_*}
  pclk {psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr}
}
foreach {clock patterns} $port_groups {
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# Times in ps and loads in fF, whatever the libraries' units
set ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]
set fF [expr {[sta::capacitance_ui_sta 1.0] / 1e-15}]
proc print_figure {port clock figure value scale} {
  puts [format "flat %s %s %s %s %.3f" $::corner $port $clock $figure [expr {$value * $scale}]]
}

# Clock pins
foreach clock {clk pclk} {
  set port [get_ports $clock]
  print_figure $clock $clock slew [get_property $port slew_max_rise] $ps
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  print_figure $clock $clock min_clock_tree_path [tcl::mathfunc::min {*}$early] $ps
  print_figure $clock $clock max_clock_tree_path [tcl::mathfunc::max {*}$late] $ps
}

# Port groups
# With zero input delay the setup time at an input is the period less the
# setup slack, and the hold time is the hold slack negated. With zero output
# delay the clock to output is the arrival at the port.
set count 0
foreach {clock patterns} $port_groups {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    incr count
    if {[get_property $port direction] eq "input"} {
      set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
      print_figure $name $clock slew $slew $ps
      foreach {side figure} {max setup min hold} {
        set end [lindex [find_timing_paths -from $port -path_delay $side] 0]
        if {$end eq ""} {
          utl::warn FLW 932 "No $figure path from $name at the $corner corner."
          continue
        }
        set slack [get_property $end slack]
        set value [expr {$side eq "max" ? $period - $slack : -$slack}]
        print_figure $name [get_name [$end target_clk]] $figure $value $ps
      }
    } else {
      print_figure $name $clock load [get_property [get_nets -of_objects $port] capacitance] $fF
      foreach {side figure} {max max_clock_to_output min min_clock_to_output} {
        set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
        if {$end eq ""} {
          utl::warn FLW 932 "No $figure path to $name at the $corner corner."
          continue
        }
        print_figure $name [get_name [$end source_clk]] $figure [get_property $end arrival] $ps
      }
    }
  }
}
puts "flat $corner done"
utl::info FLW 931 "Flat timing at the $corner corner: $count ports and 2 clock pins."
