# usage: openroad -exit -no_init -threads 2 scripts/scan_shift_netlist.tcl, with SCAN_ODB and SCAN_NETLIST set

read_db $::env(SCAN_ODB)

# masters without a signal pin (taps, fill, decap) carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "netlist: $::env(SCAN_NETLIST), [llength $physical] physical-only masters left out"
