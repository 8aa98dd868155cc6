read_db $::env(VIEWS_ODB)

# PHYSICAL-ONLY MASTERS
# Taps, fillers and decaps have supply pins alone.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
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

# NETLISTS
# The physical netlist keeps the supply connections, which LVS at the top needs.
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_NETLIST)
