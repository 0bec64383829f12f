# Patterns are matched against the instance name without the escapes that bus indices get.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Every macro must be placed inside the core and clear of the others. It is then fixed for the rest
# of the flow.
proc fix_macros {} {
  set core [[ord::get_db_block] getCoreArea]
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      error "macro [$inst getName] has no placement"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend placed $inst
    $inst setPlacementStatus FIRM
  }

  # The floorplan's tie repair puts each tie cell beside the pin that it drives, before the macros
  # are placed, so a tie of an SRAM input stands off the row grid where that pin first lay and its
  # supply pins miss the rails. Every tie cell is moved to the core's corner, on a row, as the
  # repair does with the others, and global placement takes it from there.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $inst setLocation [$core xMin] [$core yMin]
    }
  }
}
