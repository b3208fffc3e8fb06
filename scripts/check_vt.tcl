set level $::env(LEVEL)
set design build/$level/place.odb
if {[info exists ::env(DESIGN)]} {
  set design $::env(DESIGN)
}
read_db $design

set limit 32.0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match *_ASAP7_75t_* [$master getName]]} {
    continue
  }
  # fill, decap and tap cells carry no logic, so they count on neither side
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL $level: no standard cells in $design"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "%s %s: SLVT %d of %d cells, %.1f%% (limit %.0f%%)" \
  [expr {$share <= $limit ? "PASS" : "FAIL"}] $level $slvt $cells $share $limit]
if {$share > $limit} {
  exit 1
}
