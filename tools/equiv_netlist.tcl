# Netlists of a layout database for the equivalence proof, run in laypnr with
# EQUIV_DATABASE and EQUIV_NETLIST_DIR in the environment

read_db $env(EQUIV_DATABASE)
set block [ord::get_db_block]
set out $env(EQUIV_NETLIST_DIR)
file mkdir $out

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

write_verilog -remove_cells $physical $out/netlist.v

# Proof copy without the scan outputs
# The RTL ties scan_out low while the chains drive it, so the ports go here
# and in the reference. The chain buffers stay, unread.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $out/netlist_without_scan_out.v
