# Clock gate cloning ahead of the tree.
#
# Synthesis gives each enable one clock gate, whatever the spread of its registers. In the
# tile the side registers' gates fed registers on both sides of the staging stacks
# (x from 3 to 100 um), so the tree below each gate crossed the stacks, and once routed
# its leaves came out 100 to 150 ps later than the other groups. Each gate whose
# registers span more than a limit is copied, the registers are divided among the copies
# by location, and each copy stands at the centre of its own registers. The tree is then
# built below each copy on its own, and the crossing lies on the ungated tree, which the
# tree builder balances. Every copy has the same inputs as its gate, so the logic is
# unchanged.

# The loads are split along the longer side of their box, at the widest gap between
# neighbours where that gap is a macro's width or more, else at the median, until each
# part's half perimeter is within the limit or it has no more than the fewest loads.
# A part of the fewest loads or less whose half perimeter is still over the reach is split
# at its widest gap, whatever the size of its parts: a copy that drove 13 registers over
# 121 um of half perimeter gave them 89 ps of clock slew at TT, against a limit of 60.
proc split_by_span {loads limit fewest {reach inf}} {
  set count [llength $loads]
  if {$count < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  if {$count <= $fewest} {
    if {$width + $height <= $reach} {
      return [list $loads]
    }
    set widest -1.0
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    return [concat [split_by_span [lrange $sorted 0 [expr {$cut - 1}]] $limit $fewest $reach] \
      [split_by_span [lrange $sorted $cut end] $limit $fewest $reach]]
  }
  if {$width + $height <= $limit} {
    return [list $loads]
  }
  set cut [expr {$count / 2}]
  set widest 0.0
  for {set i $fewest} {$i <= $count - $fewest} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set split $i
    }
  }
  if {$widest >= $::clone_gap} {
    set cut $split
  }
  return [concat [split_by_span [lrange $sorted 0 [expr {$cut - 1}]] $limit $fewest $reach] \
    [split_by_span [lrange $sorted $cut end] $limit $fewest $reach]]
}

proc centre_of {group} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap load $group {lindex $load 1}]
  set ys [lmap load $group {lindex $load 2}]
  set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) * $dbu)}]
  set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])) * $dbu)}]
  return [list $x $y]
}

# limit: largest half perimeter of one copy's registers, in um, down to the fewest loads;
# reach: largest half perimeter of a copy of the fewest loads or less
proc clone_gates {limit fewest {reach inf}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::clone_gap]} {
    set ::clone_gap 5.0
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  set split 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach term [$net getITerms] {
      if {$term eq $output || [$term isOutputSignal]} {
        continue
      }
      lassign [$term getAvgXY] found x y
      lappend loads [list $term [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set groups [split_by_span $loads $limit $fewest $reach]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    set first [lindex $groups 0]
    $gate setLocation {*}[centre_of $first]
    $gate setPlacementStatus PLACED
    set index 0
    foreach group [lrange $groups 1 end] {
      set name [$gate getName]_copy[incr index]
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach term [$gate getITerms] {
        if {$term eq $output || [$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} {
          continue
        }
        [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
      set clock_net [odb::dbNet_create $block ${name}_gclk]
      $clock_net setSigType CLOCK
      [$copy findITerm GCLK] connect $clock_net
      foreach load $group {
        set term [lindex $load 0]
        $term disconnect
        $term connect $clock_net
      }
      $copy setLocation {*}[centre_of $group]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "clock gates copied: $split gates split, $copies copies"
}
