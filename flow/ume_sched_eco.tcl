# The scheduler's incremental detailed route stopped on pins that had lost their access
# point to the wires that stay (DRT-1231 at g_bank[0].u_engine.slot_tag[37]/D, and once
# that was cleared at g_bank[3].u_engine.g_staged[0].row[18]/SE in the third pass), and
# each of its passes took 24 minutes, as long as a pass of the route stage. Its ECO
# therefore routes every net again from the guides, as the route stage did, whenever it
# has changed a cell.
set changed [expr {[dict size $places] != [llength [$block getInsts]]}]
foreach inst [$block getInsts] {
  incr changed [cell_changed $inst]
}
if {$changed} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "wires of all $cleared nets cleared for a full route"
}
