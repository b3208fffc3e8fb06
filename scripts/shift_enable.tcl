# Shift mode in an own timing session (flat timing, partition budgets).
# The shift constraints hold scan_en at 1 at its port. OpenSTA passes no rising edge through
# a clock gate whose SE input is held at 1, so every register behind a gate would go untimed
# while the chains shift (the first register of the tile's chain 1, and most of its chains'
# registers, showed no path at all). The constant is therefore put on the scan registers' SE
# pins instead, which keeps their shift paths and drops their functional ones as the port's
# constant does, and the port, static while the chains shift, is false.
proc shift_enable_at_registers {} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no scan register has an SE pin"
  }
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_case_analysis 1 $pins
  return [llength $pins]
}
