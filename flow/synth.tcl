yosys -import
source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set out build/$level

set libs [kit_libs SS $level_vts]
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}

# macros, the clock gate and the hardened partitions stay black boxes
foreach lib $libs {
  read_liberty -lib $lib
}
foreach master $macro_masters {
  read_liberty -lib $lib_dir/$master.lib
}

set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $level]
foreach module [split [string trim $::env(BLACKBOXES)]] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# registers that the level names are kept apart from their equals
if {[info exists keep_registers]} {
  yosys proc
  select -set kept w:$keep_registers %ci1 t:\$dff %i
  setattr -set keep 1 @kept
}

synth -top $level -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $level -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# keep register names for equivalence and scan
splitnets
yosys rename -wire t:\$_*DFF*

# no adder map: ABC restructures the carry chains faster than FAx1 and HAxp5 do
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $level_vts 0]_SS_nldm_220123.lib {*}$dont_use
opt

set constraint_file $out/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_[dict get $vt_suffix [lindex $level_vts 0]]"
puts $constraint "set_load 3.9"
close $constraint

setundef -zero
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constraint_file -D 1176

splitnets
opt_clean -purge
set vt [dict get $vt_suffix [lindex $level_vts 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt H -locell TIELOx1_ASAP7_75t_$vt L
insbuf -buf BUFx2_ASAP7_75t_$vt A Y
opt_clean -purge

# the partitions are built with their own defaults, and the netlist reader takes no parameters
foreach module [split [string trim $::env(BLACKBOXES)]] {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# cell count with the macros' areas
foreach master $macro_masters {
  lappend liberty_args -liberty $lib_dir/$master.lib
}
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
