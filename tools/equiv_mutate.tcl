# Copy of a netlist with the gate at one output port inverted
#   tclsh tools/equiv_mutate.tcl NETLIST PORT COPY

lassign $argv netlist port copy
if {$copy eq ""} {
  puts stderr "usage: tclsh equiv_mutate.tcl NETLIST PORT COPY"
  exit 2
}

set file [open $netlist r]
set text [read $file]
close $file

# Driver of the port
set port_pattern [string map {[ \\[ ] \\]} $port]
if {![regexp -indices "\\.Y\\(\\s*$port_pattern\\s*\\)" $text pin_range]} {
  puts stderr "mutant: no cell output drives port $port in $netlist"
  exit 1
}
set head_start [string last "_ASAP7_75t_" $text [lindex $pin_range 0]]
set line_start [expr {[string last "\n" $text $head_start] + 1}]
if {![regexp {\A\s*(\w+)_ASAP7_75t_([A-Z]+)\s+(\S+)} [string range $text $line_start [lindex $pin_range 0]] \
        head function flavour instance]} {
  puts stderr "mutant: cannot read the cell that drives $port"
  exit 1
}
set master ${function}_ASAP7_75t_$flavour

# Complement of the same flavour and pins (A, Y)
# Inverting the gate right at a port makes the port wrong in every cycle, so a
# sound proof cannot miss it, whatever logic lies behind.
switch -regexp -- $function {
  {^INVx} { set swapped BUFx2_ASAP7_75t_$flavour }
  {^BUFx} { set swapped INVx2_ASAP7_75t_$flavour }
  default {
    puts stderr "mutant: $port is driven by $master, which has no complement here"
    exit 1
  }
}

set master_start [string first $master $text $line_start]
set master_end [expr {$master_start + [string length $master] - 1}]
set text [string replace $text $master_start $master_end $swapped]

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "mutant: $instance ($master) at $port replaced by $swapped"
