# Where a level's hold cells stand: each cell of the platform's HB delay masters is traced
# back through delay and buffer cells to the pin that drives its chain (a partition pin, a
# port, or a logic cell), and chains from logic cells forward to the pin they feed.
# Usage: LEVEL=ume_top openroad -exit -no_init scripts/hold_cells.tcl [database]
set level $::env(LEVEL)
set database [expr {[llength $argv] ? [lindex $argv 0] : "build/$level/final.odb"}]
if {![file exists $database]} {
  puts "HOLD CELLS FAIL: missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc chain_cell {inst} {
  return [regexp {^(HB|BUF)} [[$inst getMaster] getName]]
}

proc source_of {inst depth} {
  set net [[$inst findITerm A] getNet]
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set driver [$term getInst]
    if {[chain_cell $driver] && $depth < 40} {
      return [source_of $driver [expr {$depth + 1}]]
    }
    if {[[$driver getMaster] isBlock]} {
      return "partition [$driver getName]/[[$term getMTerm] getName]"
    }
    return logic
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  return undriven
}

proc sink_of {inst depth} {
  set net [[$inst findITerm Y] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set load [$term getInst]
    if {[chain_cell $load] && $depth < 40} {
      return [sink_of $load [expr {$depth + 1}]]
    }
    if {[[$load getMaster] isBlock]} {
      return "partition [$load getName]/[[$term getMTerm] getName]"
    }
    return "[regsub {_ASAP7.*} [[$load getMaster] getName] {}]/[[$term getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  return unloaded
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  incr total
  set from [source_of $inst 0]
  if {$from eq "logic"} {
    set key "logic to [sink_of $inst 0]"
  } else {
    set key "from $from"
  }
  # bus bits and tile copies counted together
  regsub -all {\[\d+\]} $key {} key
  regsub -all {u_tile\d} $key {u_tileN} key
  dict incr counts $key
}
puts "hold cells of $level in $database: $total"
foreach {key count} [lsort -stride 2 -integer -index 1 -decreasing $counts] {
  puts [format "%6d  %s" $count $key]
}
