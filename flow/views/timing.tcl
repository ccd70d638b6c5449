# Parasitics and Liberty timing model of the routed block at one corner
#
# Each corner runs in a session of its own. With both loaded, the model of
# the fast corner takes clock-to-output times of the slow one.

set corner $env(VIEWS_CORNER)
define_corners $corner
foreach library $env(VIEWS_LIBERTY) {
  read_liberty -corner $corner $library
}
read_db $env(VIEWS_DATABASE)
set design [[ord::get_db_block] getName]

# Parasitics
# The platform's extraction rules hold one model, so both corners get the same
# wire RC. Without rules the global routes give an estimate.
set rules $env(VIEWS_RC_RULES)
if {$rules ne "" && [file exists $rules]} {
  extract_parasitics -ext_model_file $rules
  write_spef $env(VIEWS_SPEF)
  set source "extracted with [file tail $rules]"
} else {
  estimate_parasitics -global_routing -spef_file $env(VIEWS_SPEF)
  set source "estimated from the global routes"
}
read_spef -corner $corner $env(VIEWS_SPEF)
utl::info FLW 921 "Parasitics at the $corner corner $source."

# Constraints
# The functional SDC without its set_driving_cell lines, because
# write_timing_model counts the clock port's driver into every arc.
set sdc $env(VIEWS_SDC)
set sdc_channel [open $sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {[regexp -line {^\s*set_driving_cell} $sdc_text]} {
  utl::error FLW 922 "$sdc sets a driving cell."
}
set ::clock_tree_built 1
source $sdc

# Clock arrivals
foreach clock {clk pclk} {
  set arrivals [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  utl::info FLW 923 [format "%s at the %s corner: %d clock pins of registers and macros, late arrival %.1f to %.1f ps, mean %.1f ps." \
    $clock $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner -cell_name $design $env(VIEWS_TIMING_MODEL)

# Clock latency that the model gives, for a rising edge at the pin with no slew
set model_channel [open $env(VIEWS_TIMING_MODEL)]
set model [read $model_channel]
close $model_channel
foreach clock {clk pclk} {
  set start [string first "pin(\"$clock\")" $model]
  set end [string first "pin(" $model [expr {$start + 1}]]
  set pin_text [string range $model $start [expr {$end < 0 ? "end" : $end}]]
  set latency {}
  foreach side {min max} {
    set pattern "${side}_clock_tree_path;\\s*cell_rise\\(\\w+\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)"
    if {$start < 0 || ![regexp $pattern $pin_text -> value]} {
      utl::error FLW 924 "The model of the $corner corner gives no $side clock tree path at $clock."
    }
    lappend latency $value
  }
  utl::info FLW 925 [format "Model of the %s corner: %s clock tree path %s to %s ps." $corner $clock {*}$latency]
}
