set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32}
set vt_suffix {LVT L RVT R SLVT SL}

# liberty files of one corner (SS, TT or FF) for the given threshold flavours
proc kit_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# flavours in the layout: the level's own, and those that only setup repair may choose
proc layout_vts {} {
  global level_vts repair_vts
  if {[info exists repair_vts]} {
    return [concat $level_vts $repair_vts]
  }
  return $level_vts
}

proc kit_lefs {vts} {
  global platform_dir vt_suffix
  set files {}
  foreach vt $vts {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
  }
  return $files
}

# cells that the flow never instantiates
# DFFHQx4, DFFLQx4, the set-reset flop and the latches have no scan twin.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
}

# The repair flavours stay barred outside setup repair, so that placement, the clock tree
# and hold repair keep to the level's own cells.
proc bar_repair_vts {} {
  global repair_vts vt_suffix
  if {![info exists repair_vts]} {
    return
  }
  foreach vt $repair_vts {
    set_dont_use [get_lib_cells *_ASAP7_75t_[dict get $vt_suffix $vt]]
  }
}

proc repair_vt_cells {} {
  global repair_vts vt_suffix dont_use_cells
  set cells {}
  if {![info exists repair_vts]} {
    return $cells
  }
  foreach vt $repair_vts {
    foreach cell [get_lib_cells *_ASAP7_75t_[dict get $vt_suffix $vt]] {
      set barred 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern [get_name $cell]]} {
          set barred 1
          break
        }
      }
      if {!$barred} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

proc repair_setup {args} {
  set cells [repair_vt_cells]
  if {$cells ne {}} {
    unset_dont_use $cells
  }
  repair_timing -setup {*}$args
  if {$cells ne {}} {
    set_dont_use $cells
  }
}
