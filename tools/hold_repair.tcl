# Timing repair of the flow's steps, with hold repair that pads no end which
# already meets the hold margin. Sourced by the layout's hooks ahead of the
# flow's repair; the repair then adds hold cells only where an end misses.
if {[info commands flow_repair_timing_helper] == {}} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
