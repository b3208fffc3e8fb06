source flow/$::env(LEVEL).tcl
set design build/$level/floorplan.odb
if {[info exists ::env(DESIGN)]} {
  set design $::env(DESIGN)
}
read_db $design
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# cells, taps and macros over the core, as placed at the start
set target 56.0
set tolerance 1.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set core [$block getCoreArea]
set share [expr {100.0 * $used / ([$core dx] * double([$core dy]) / $units / $units)}]
set setting [expr {100.0 * $utilization}]
set pass [expr {abs($share - $target) <= $tolerance && abs($setting - $target) < 0.01}]
puts [format "%s %s: utilization %.1f%% at the start, flow setting %.1f%% (target %.0f%% +- %.0f)" \
  [expr {$pass ? "PASS" : "FAIL"}] $level $share $setting $target $tolerance]
if {!$pass} {
  exit 1
}
