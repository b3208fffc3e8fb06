# Port slack of one partition in its own session, for the partition budgets (scripts/budgets.py).
# It times the final netlist and extraction against the partition's constraints of the mode, one
# corner a session, as sign-off does, and writes one row a port.
set level $::env(LEVEL)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set name ${level}_${mode}_$corner

proc fail {message} {
  puts "BUDGET FAIL $::name: $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

# The kit ships two dated copies of some views (SIMPLE RVT FF), and the later date is taken.
proc kit_lib {pattern} {
  set found [lsort -dictionary [glob -nocomplain $::lib_dir/$pattern]]
  if {[llength $found] == 0} {
    fail "no Liberty file for $pattern"
  }
  return [lindex $found end]
}

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [kit_lib asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
  }
  read_liberty [kit_lib asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty [need $lib_dir/$macro.lib]
}

# tap, filler and decap cells have no timing view
set stream [open [need build/$level/final.v]]
set text [read $stream]
close $stream
regsub -all -line {^\s*\w+\s+\S+\s*\(\s*\);\s*$} $text {} text
file mkdir $out
set copy $out/$name.v
set stream [open $copy w]
puts -nonewline $stream $text
close $stream
read_verilog $copy
if {[catch {link_design $level} message]} {
  fail "link: $message"
}
file delete $copy

# the reference register of the budgets is chosen on the parasitics in place, and the SDC's
# set_load comes after the first read, so the parasitics are read before and after it
set spef [need build/$level/final.spef]
read_spef $spef
set ::clock_tree_built 1
read_sdc [need constraints/$level.$mode.sdc]
# the budgets that these slacks were timed against go beside them
file copy -force constraints/$level.$mode.sdc $out/$name.sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  source scripts/shift_enable.tcl
  shift_enable_at_registers
}
read_spef $spef

source scripts/budget_pins.tcl
set rows [budget_port_rows $level]
set timed 0
foreach row $rows {
  if {[lindex $row 3] ne "none" || [lindex $row 4] ne "none"} {
    incr timed
  }
}
if {$timed == 0} {
  fail "no port is timed"
}
budget_write $out/$name.tsv $rows
puts "BUDGET $name: [llength $rows] ports, $timed timed, $out/$name.tsv"
