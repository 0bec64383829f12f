source $::env(PROJECT_ROOT)/flow/common/check_supply.tcl

# outbound lanes and the M7 straps
# Each port's fab_out pins climb from M5 to M7 beside the pin and run north on M7, so none may lie
# under an M7 strap. The ports leave the strap places free (flow/psw_port/pins.tcl); this stops the
# floorplan if the straps and the ports' pins ever disagree.
set block [ord::get_db_block]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set clearance [ord::microns_to_dbu 0.2]
set lanes 0
set shadowed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "psw_port"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match fab_out_* [[$iterm getMTerm] getName]]} {
      continue
    }
    incr lanes
    set box [$iterm getBBox]
    foreach strap $straps {
      lassign $strap low high
      if {[$box xMax] + $clearance > $low && [$box xMin] - $clearance < $high} {
        lappend shadowed "[$inst getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
  }
}
if {$lanes == 0} {
  error "pdn_post: no fab_out pin found on the ports"
}
if {[llength $shadowed] > 0} {
  error "pdn_post: [llength $shadowed] of $lanes lane pins lie within 0.2 um of an M7 strap: [lrange $shadowed 0 4]"
}
puts "pdn_post: none of $lanes lane pins lies under an M7 strap"

# rails and the M5 straps
# A rail stretch that no M5 strap of its net crosses is fed only along the rail. pdngen starts its M5
# straps past a partition's halo, so the grid's halo must end short of the rows' halo, or the first
# rail beside the partition is left bare (VSS at the foot of the north band, 34.6 mV). No stretch of
# rail may go more than two strap pitches without a strap.
set pitch [ord::microns_to_dbu 5.4]
set longest [expr {2 * $pitch}]
set rails 0
set bare {}
foreach net {VDD VSS} {
  set columns [dict create]
  set net_rails {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M5"} {
        dict lappend columns [expr {[$wire xMin] / $pitch}] [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      } elseif {$layer eq "M2" && [$wire getDX] > [$wire getDY]} {
        lappend net_rails [list [$wire xMin] [$wire xMax] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      }
    }
  }
  foreach rail $net_rails {
    lassign $rail left right y
    incr rails
    set crossings {}
    for {set column [expr {$left / $pitch - 1}]} {$column <= $right / $pitch} {incr column} {
      if {![dict exists $columns $column]} {
        continue
      }
      foreach strap [dict get $columns $column] {
        lassign $strap low high bottom top
        if {$high >= $left && $low <= $right && $y >= $bottom && $y <= $top} {
          lappend crossings [expr {($low + $high) / 2}]
        }
      }
    }
    set last $left
    set gap 0
    foreach x [concat [lsort -integer $crossings] $right] {
      set gap [expr {max($gap, $x - $last)}]
      set last $x
    }
    if {$gap > $longest} {
      lappend bare [format "%s at y %.3f um (%.1f um without a strap)" $net [ord::dbu_to_microns $y] [ord::dbu_to_microns $gap]]
    }
  }
}
if {$rails == 0} {
  error "pdn_post: no M2 rail found"
}
if {[llength $bare] > 0} {
  error "pdn_post: [llength $bare] of $rails rails run more than two strap pitches without an M5 strap of their net: [lrange $bare 0 4]"
}
puts "pdn_post: no stretch of the $rails rails runs more than two strap pitches without an M5 strap of its net"

# VSS straps in the south band, after the lane check, since they stop short of the ports' lane pins
source $::env(PROJECT_ROOT)/flow/hamden_psw/south_straps.tcl
add_south_vss_straps
source $::env(PROJECT_ROOT)/flow/common/check_supply.tcl
