# straight guides
# A net gets via guides from M1 to M5 over each pin's gcell, and M4 and M5 guides over its pins'
# gcells and two gcells round them, in place of its global route.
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

# each pin's gcell and the box round them all: {pins x0 y0 x1 y1}
proc pin_gcells {net} {
  set grid [[ord::get_db_block] getGCellGrid]
  set pins {}
  set x0 ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [concat [gcell_edges [$grid getGridX] $x] [gcell_edges [$grid getGridY] $y]] left right bottom top
    lappend pins [list $left $right $bottom $top]
    if {$x0 eq ""} {
      lassign [list $left $right $bottom $top] x0 x1 y0 y1
    }
    set x0 [expr {min($x0, $left)}]
    set x1 [expr {max($x1, $right)}]
    set y0 [expr {min($y0, $bottom)}]
    set y1 [expr {max($y1, $top)}]
  }
  return [list $pins $x0 $y0 $x1 $y1]
}

proc straight_guides {net gcells} {
  lassign $gcells pins x0 y0 x1 y1
  set tech [ord::get_db_tech]
  set grid_y [[[ord::get_db_block] getGCellGrid] getGridY]
  set pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set layers {}
  foreach name {M1 M2 M3 M4 M5} {
    lappend layers [$tech findLayer $name]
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
}
