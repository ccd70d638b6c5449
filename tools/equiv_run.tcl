# One eqcheck proof of a netlist against the RTL, with a verdict line for make
package require json

set options [dict create -hold {} -threads 4 -budget 600 -expect equivalent -checker eqcheck -stages {}]
foreach {key value} $argv {
  dict set options $key $value
}
foreach key {-name -work -reference -netlist -top -libraries} {
  if {![dict exists $options $key]} {
    puts stderr "equiv_run.tcl: $key is missing"
    exit 2
  }
}
proc option {key} {
  dict get $::options -$key
}
set name [option name]

# Work folder
# eqcheck refuses a path through a symbolic link, and inputs in its own
# folder, so it runs in the resolved folder with each design one level down.
set work [option work]
file delete -force $work
file mkdir $work/golden $work/candidate
set work [exec realpath $work]
set reference [option reference]
file copy $reference $work/golden/reference.v
file copy $reference.boxes $work/golden/reference.v.boxes
file copy [option netlist] $work/candidate/netlist.v
if {[option stages] ne {}} {
  file copy [option stages] $work/stages
}

# Job
set template_file [open [file join [file dirname [info script]] equiv_job.yaml] r]
set job [read $template_file]
close $template_file
set libraries [lmap library [option libraries] {format '%s' [exec realpath $library]}]
append job "\n"
append job "input_paths:\n"
append job "  - \['golden/reference.v', 'golden/reference.v.boxes'\]\n"
append job "  - \['candidate/netlist.v', 'golden/reference.v.boxes'\]\n"
append job "verilog_design1_top: '[option top]'\n"
append job "verilog_design2_top: '[option top]'\n"
append job "liberty_files: \[[join $libraries {, }]\]\n"
# A reference that is itself a netlist has no stages to guide the search, and
# holds library cells rather than the RTL's word cells.
if {[option stages] ne {}} {
  append job "hints: \['stages'\]\n"
} else {
  set job [string map {"coarse_cells: true" "coarse_cells: false"} $job]
}
if {[option hold] ne {}} {
  set held [lmap setting [option hold] {string map {= {: }} $setting}]
  append job "constants: {[join $held {, }]}\n"
}
append job "threads: [option threads]\n"
append job "budget_wall_s: [option budget]\n"
append job "report_json: report.json\n"
append job "trace_vcd: difference.vcd\n"
set job_file [open $work/job.yaml w]
puts -nonewline $job_file $job
close $job_file

# Proof
puts "equivalence: $name: [option netlist] against [option reference], in $work"
cd $work
set start [clock seconds]
if {[catch {exec [option checker] --config job.yaml >& equiv.log} message details]} {
  set error_code [dict get $details -errorcode]
  if {[lindex $error_code 0] eq "CHILDSTATUS"} {
    set exit_code [lindex $error_code 2]
  } else {
    set exit_code -1
  }
} else {
  set exit_code 0
}
set seconds [expr {[clock seconds] - $start}]

# Verdict
# Only exit 0 is a proof. A real difference can also end as 2 (no answer), so
# every code but 0 fails the proof and only 1 counts as a difference found.
set verdict "no report"
set detail $message
if {[file exists report.json]} {
  set report_file [open report.json r]
  set report [json::json2dict [read $report_file]]
  close $report_file
  set verdict [dict get $report verdict]
  set detail [expr {$exit_code == 0 ? [dict get $report claim] : [dict get $report why]}]
}
puts "equivalence: $name: $verdict (exit $exit_code) after $seconds s"
puts "equivalence: $name: $detail"
if {$exit_code != 0} {
  foreach line [split [exec tail -n 40 equiv.log] "\n"] {
    if {[regexp {(diagnosis|Found difference): (.*)} $line -> kind text]} {
      puts "  $text"
    }
  }
  puts "  log: $work/equiv.log"
}

if {[option expect] eq "different"} {
  if {$exit_code == 1} {
    puts "EQUIVALENCE FAILS AS EXPECTED: $name"
    exit 0
  }
  puts "EQUIVALENCE MISSED THE CHANGE: $name"
  exit 1
}
if {$exit_code == 0 && $verdict eq "EQUIVALENT"} {
  puts "EQUIVALENCE PASS: $name"
  exit 0
}
puts "EQUIVALENCE FAIL: $name"
exit 1
