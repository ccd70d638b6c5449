# Router DRC and antenna check of an ECO layout, run with ECO_DATABASE and
# ECO_DRC_REPORT in the environment

read_db $env(ECO_DATABASE)
drt::check_drc -output_file $env(ECO_DRC_REPORT)
set antennas [check_antennas]

set report [open $env(ECO_DRC_REPORT) r]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router DRC: $violations violations; antenna check: $antennas"
if {$violations > 0 || $antennas > 0} {
  exit 1
}
