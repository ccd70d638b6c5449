# Registers behind and ahead of the port pins, through combinational cells

proc is_register {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# Registers behind an input pin
proc registers_fed {net} {
  set found {}
  set pending [list $net]
  set seen_nets([$net getName]) 1
  while {$pending != {}} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] != "CLK"} {
          lappend found $inst
        }
        continue
      }
      if {[[$inst getMaster] isBlock] || [info exists seen_cells([$inst getName])]} continue
      set seen_cells([$inst getName]) 1
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next == "NULL" || [info exists seen_nets([$next getName])]} continue
        set seen_nets([$next getName]) 1
        lappend pending $next
      }
    }
  }
  return $found
}

# Registers that drive an output pin
proc registers_driving {net} {
  set found {}
  set pending [list $net]
  while {$pending != {}} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[info exists seen_cells([$inst getName])]} continue
      set seen_cells([$inst getName]) 1
      if {[is_register $inst]} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $found
}

# Registers of each port whose name matches one of the patterns
proc port_registers {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set budgeted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set budgeted 1
      }
    }
    if {$net == "NULL" || !$budgeted} continue
    if {[$bterm getIoType] == "INPUT"} {
      set registers [registers_fed $net]
    } else {
      set registers [registers_driving $net]
    }
    if {$registers == {}} {
      utl::error FLW 851 "Port $name reaches no register."
    }
    dict set found $name $registers
  }
  return $found
}
