read_db $::env(NETLIST_DB)

# taps, fill and decaps have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
