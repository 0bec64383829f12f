# VSS straps in the south band
# The first VSS feed row lies 40 um from the die's south edge (supply_feeds.tcl), against 20 um for
# VDD, so the VSS current of the south strip and of the ports' lowest 30 um climbs the M7 straps to
# it. On the eighth pass's top that rise reached 11.7 mV (1.86%) at the strip's link port buffers
# against 6.3 mV (1%), and the top's own IR check (scripts/top_ir.tcl) put 8.6 mV of it on the M7
# between 15 and 35 um. add_south_vss_straps puts three more VSS straps between each VSS strap and
# the next VDD strap, from the core's south edge to 4 um past the first VSS row, each a copy of its
# neighbour with that neighbour's M6-M7 vias wherever the copy still lands on a VSS M6 shape (the
# top's own straps or a partition's pins). The band holds no outbound lane, which runs north of the
# ports only, so the lane pins' strap places are unchanged.
source [file join [file dirname [info script]] supply_feeds.tcl]

proc south_m6_shapes {block net} {
  set shapes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} {
        lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    # The pin boxes are in the master's frame: the instance's orientation is applied about the
    # origin and its origin added (R0, MX, MY and R180 only).
    set orient [$inst getOrient]
    lassign [$inst getOrigin] origin_x origin_y
    if {$orient ni {R0 MX MY R180}} {
      error "south straps: [$inst getName] has orientation $orient"
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          set xs [list [$box xMin] [$box xMax]]
          set ys [list [$box yMin] [$box yMax]]
          if {$orient in {MY R180}} {
            set xs [lmap x $xs {expr {-$x}}]
          }
          if {$orient in {MX R180}} {
            set ys [lmap y $ys {expr {-$y}}]
          }
          lappend shapes [list [expr {$origin_x + [tcl::mathfunc::min {*}$xs]}] \
            [expr {$origin_y + [tcl::mathfunc::min {*}$ys]}] [expr {$origin_x + [tcl::mathfunc::max {*}$xs]}] \
            [expr {$origin_y + [tcl::mathfunc::max {*}$ys]}]]
        }
      }
    }
  }
  return $shapes
}

proc south_inside {shapes x0 y0 x1 y1} {
  foreach shape $shapes {
    lassign $shape left bottom right top
    if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
      return 1
    }
  }
  return 0
}

proc south_clear {boxes x0 y0 x1 y1 space} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x0 < $right + $space && $x1 > $left - $space && $y0 < $top + $space && $y1 > $bottom - $space} {
      return 0
    }
  }
  return 1
}

# Returns the number of straps added.
proc add_south_vss_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [expr {round(([dict get $::feed_first VSS] + 4.0) * $dbu)}]
  set step [expr {round(10.08 / 4 * $dbu)}]
  set space [expr {round(0.096 * $dbu)}]
  set core [$block getCoreArea]

  # M7 shapes of both nets, and the VSS straps with their M6-M7 vias in the band
  set m7 {}
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
          continue
        }
        lappend m7 [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        if {$net eq "VSS" && [$wire getDY] > [$wire getDX] && [$wire yMin] < $top && [$wire yMax] > $top} {
          lappend straps [list $swire [$wire xMin] [$wire yMin] [$wire xMax]]
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    error "south straps: no VSS M7 strap crosses the first VSS row"
  }
  set vias {}
  foreach swire [[$block findNet VSS] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire getBlockVia] ne "NULL" && [string match via6_7_* [[$wire getBlockVia] getName]]
          && [$wire yMax] <= $top} {
        lappend vias [list [$wire getBlockVia] {*}[$wire getViaXY] [$wire getDX] [$wire getDY]]
      }
    }
  }
  set shapes [south_m6_shapes $block VSS]

  set added 0
  set added_vias 0
  foreach strap $straps {
    lassign $strap swire left bottom right
    foreach k {1 2 3} {
      set x0 [expr {$left + $k * $step}]
      set x1 [expr {$right + $k * $step}]
      if {$x1 > [$core xMax] || ![south_clear $m7 $x0 $bottom $x1 $top $space]} {
        continue
      }
      # A copy that lands on fewer than two VSS M6 shapes would hang loose or feed nothing.
      set landed {}
      foreach via $vias {
        lassign $via master x y dx dy
        if {$x < $left || $x > $right} {
          continue
        }
        set x [expr {$x + $k * $step}]
        if {[south_inside $shapes [expr {$x - $dx / 2}] [expr {$y - $dy / 2}] [expr {$x + $dx / 2}] [expr {$y + $dy / 2}]]} {
          lappend landed [list $master $x $y]
        }
      }
      if {[llength $landed] < 2} {
        continue
      }
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] $x0 $bottom $x1 $top STRIPE
      lappend m7 [list $x0 $bottom $x1 $top]
      incr added
      foreach via $landed {
        odb::dbSBox_create $swire {*}$via STRIPE
        incr added_vias
      }
    }
  }
  puts "south straps: $added VSS straps with $added_vias M6-M7 vias up to [expr {$top / double($dbu)}] um"
  return $added
}
