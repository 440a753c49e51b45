# Bus column fence: repair cells that join only bus cells and bus ports
#
# The read-bus cells are fenced in the bus column by an exclusive region, and
# buffers that a repair adds join no group, so the legalizer puts them
# outside the column. Hold buffers on the rbi_ inputs then stood at the
# column's edges, and global routing of the release run ended with 134
# overflow along both edges of the column's south end (GRT-0116). Each
# buffer or inverter whose every signal net reaches only bus cells and bus
# ports is added to the fence's group, repeatedly, so that chains of them
# join too, and the next legalization moves them into the column.
#
# flow/place.tcl holds the same two procedures for the placement stage; they
# are to be replaced by this file when that stage next changes.

proc fence_bus_port {net} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^rb[io]_} [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

proc fence_bus_repeaters {stage} {
  set group [[ord::get_db_block] findGroup bus_column]
  if {$group eq "NULL"} {
    error "$stage: the database has no bus_column group"
  }
  set added {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set inside 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0 && ![fence_bus_port $net]} {
          set inside 0
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && [[$other getInst] getGroup] ne $group} {
            set inside 0
          }
        }
      }
      if {$inside} {
        $group addInst $inst
        lappend added $inst
        set changed 1
      }
    }
  }
  puts "$stage: [llength $added] repair cells added to the bus fence"
  return $added
}

# Move repeaters that join the fence to the middle of their bus pins
# The legalizer takes a repeater that stands outside the column to the
# column's nearest edge. The tree stage's 274 hold buffers of the rbi_
# inputs then piled up along the column's edges at its south end, where the
# detailed router's markers gathered in runs release-24 to release-28b.
# Each such repeater is put at the mean of the pins it joins inside the
# column, fenced cells and bus ports, twice, so that chains of them follow
# one another, and the legalizer then starts from there.
proc centre_bus_repeaters {stage insts} {
  set block [ord::get_db_block]
  set group [$block findGroup bus_column]
  set boxes [[$group getRegion] getBoundaries]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set moved 0
  foreach pass {1 2} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && [[$other getInst] getGroup] eq $group} {
            set box [[$other getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2)}]
      set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2)}]
      set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
      set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
      $inst setLocation $x $y
      if {$pass == 2} {
        incr moved
      }
    }
  }
  puts "$stage: $moved of [llength $insts] fenced repeaters put at the middle of their bus pins"
}

# Pad the repeaters at the column's south end
# The 273 rbi_ pins enter the column's 12 um on M5 and M7, and the inputs'
# port buffers and hold buffers stand between them and the south stage's
# flops, so their pins crowd the lower tracks beside the grid's via stacks.
# Two sites on each side leave room for the pins' access, and the legalizer
# spreads the rest up the column, where the stage leaves room. On the tree
# database of run release-29, the fullest 5 um bin of the column's south
# end went from 97% with neither step to 89% with the repeaters centred and
# padded by one site, and to 84% with two.
proc pad_bus_repeaters {stage top} {
  set block [ord::get_db_block]
  set group [$block findGroup bus_column]
  set limit [expr {round($top * [$block getDbUnitsPerMicron])}]
  set names {}
  foreach inst [$group getInsts] {
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$inst getBBox] yMin] < $limit} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 0} {
    set_placement_padding -instances [get_cells $names] -left 2 -right 2
  }
  puts "$stage: [llength $names] fenced repeaters below y $top um padded by two sites on each side"
}
