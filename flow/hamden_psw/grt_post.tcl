# straight guides for detoured nets
# The channel above the ports is the top's most crowded routing, and CUGR sends a few nets out of it:
# in one run clk_trunk_west_2_net went up the west region on M7, along the north band on M6 and back
# down on M5, 830 um for a 100 um trunk hop, which the global route timed at 667 ps, and six nets of
# the configuration stages took 500 to 600 um for 75 to 230 um. A net between standard cells, or
# from cells to partition pins on M5 or below, whose guides run more than 100 um beyond the half
# perimeter of its pins is given straight guides instead: M4 and M5 over its pins' gcells and two
# gcells round them, and via guides from M1 to M5 at each pin. The detailed router finds its tracks
# there. Partition pins count since the tenth pass, where CUGR took net10719, from a scan buffer in
# the channel to port 1's scan_in[7] on the port's north edge, 620 um down to the south strip and back
# (55 fF and 18 kOhm, 1.3 ns of slew at SS).
# A clock net of two or three pins, such as a trunk hop, has a shortest tree as long as its pins' half
# perimeter, so it is held to 20 um beyond it: in the eighth pass CUGR took clk_trunk_west_1_net 183 um
# for a 100 um hop (80 um on M5 and M6 out of the channel and back), which cost about 30 ps against
# its neighbours.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set allowance [expr {100 * [$block getDbUnitsPerMicron]}]
set clock_allowance [expr {20 * [$block getDbUnitsPerMicron]}]

proc gcell_edges {lines at} {
  set low [lindex $lines 0]
  foreach line $lines {
    if {$line > $at} {
      return [list $low $line]
    }
    set low $line
  }
  return [list $low [expr {$low + [lindex $lines 1] - [lindex $lines 0]}]]
}

proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    if {[$guide getLayer] eq [$guide getViaLayer]} {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
  }
  return $length
}

set layers {}
foreach name {M1 M2 M3 M4 M5} {
  lappend layers [$tech findLayer $name]
}
set straightened 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} {
    continue
  }
  set cells 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getRoutingLevel] > 5} {
            set cells 0
          }
        }
      }
    }
  }
  if {!$cells} {
    continue
  }

  # pins' gcells
  set pins {}
  set x0 ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [concat [gcell_edges $grid_x $x] [gcell_edges $grid_y $y]] left right bottom top
    lappend pins [list $left $right $bottom $top]
    if {$x0 eq ""} {
      lassign [list $left $right $bottom $top] x0 x1 y0 y1
    }
    set x0 [expr {min($x0, $left)}]
    set x1 [expr {max($x1, $right)}]
    set y0 [expr {min($y0, $bottom)}]
    set y1 [expr {max($y1, $top)}]
  }
  set before [guide_length $net]
  set slack $allowance
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] <= 3} {
    set slack $clock_allowance
  }
  if {$before <= ($x1 - $x0) + ($y1 - $y0) + $slack} {
    continue
  }

  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach pin $pins {
    lassign $pin left right bottom top
    foreach lower [lrange $layers 0 3] upper [lrange $layers 1 4] {
      set guide [odb::dbGuide_create $net $lower $upper [odb::new_Rect $left $bottom $right $top] 0]
      if {$lower eq [lindex $layers 0]} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  foreach layer [lrange $layers 3 4] {
    odb::dbGuide_create $net $layer $layer \
      [odb::new_Rect [expr {$x0 - 2 * $pitch}] [expr {$y0 - 2 * $pitch}] [expr {$x1 + 2 * $pitch}] [expr {$y1 + 2 * $pitch}]] 0
  }
  puts [format "straight guides: %s, %.1f um of guides for %.1f um of pin spread" [$net getName] \
    [expr {$before / 1000.0}] [expr {(($x1 - $x0) + ($y1 - $y0)) / 1000.0}]]
  incr straightened
}
puts "straight guides: $straightened nets"
