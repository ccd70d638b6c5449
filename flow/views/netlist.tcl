# Verilog netlist of the layout database, without physical-only cells

read_db $env(VIEWS_DATABASE)

# Cells without a signal pin
# Taps, fillers and decaps carry no logic.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $env(VIEWS_NETLIST)

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}
utl::info FLW 911 [format "Netlist of %s: %d instances, %d physical-only cells (%d masters) left out." \
  [$block getName] [llength [$block getInsts]] $removed [llength $physical]]
