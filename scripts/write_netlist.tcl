# ============================================================================
# write_netlist.tcl   Logical netlist of a layout database
# ============================================================================

read_db $::env(NETLIST_DB)

# Tap, filler and decap cells carry no logic and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
