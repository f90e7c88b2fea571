# =============================================================================
# fences.tcl
# Buffers that land in a fence join its group
# =============================================================================

# Tree and repair buffers join no group. Those that landed inside a fence
# join it, so that legalization keeps them beside the cells they serve.
proc join_fences { block } {
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if { [$region getRegionType] != "EXCLUSIVE" || $group == "" } {
      continue
    }
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if { [$inst getGroup] != "NULL" || [$inst isFixed] } {
          continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
          $group addInst $inst
        }
      }
    }
  }
}

# Hold buffers on a fenced bus bit are placed at its pin, outside the fence,
# and the bit then crosses the fence edge twice. Buffer chains on the point
# to point nets of the fence's cells join its group, so legalization moves
# them in.
proc join_hold_buffers { block } {
  foreach group [$block getGroups] {
    set added 1
    while { $added } {
      set added 0
      foreach inst [$group getInsts] {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 3 } {
            continue
          }
          foreach other [$net getITerms] {
            set cell [$other getInst]
            if { [string match hold* [$cell getName]] && [$cell getGroup] == "NULL" } {
              $group addInst $cell
              set added 1
            }
          }
        }
      }
    }
  }
}

# A repair round's new hold cells are legalized beside the flop that they
# serve. A cell whose chain of hold cells ends on one pin of a fenced cell
# joins that cell's group and starts at its location, so that it stays in
# the fence instead of pulling the bit across the fence edge.
proc join_new_hold_cells { cells } {
  set joined {}
  foreach inst $cells {
    set load [hold_chain_load $inst]
    if { $load == "NULL" } {
      continue
    }
    set group [[$load getInst] getGroup]
    if { $group == "NULL" || [$inst getGroup] != "NULL" } {
      continue
    }
    $group addInst $inst
    lassign [$load getAvgXY] found x y
    $inst setLocation $x $y
    lappend joined $inst
  }
  return $joined
}

proc hold_chain_load { inst } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [[$inst findITerm Y] getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      return NULL
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return NULL
    }
    set load [lindex $loads 0]
    if { ![string match hold* [[$load getInst] getName]] } {
      return $load
    }
    set inst [$load getInst]
  }
  return NULL
}
