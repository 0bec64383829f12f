source $::env(PROJECT_ROOT)/flow/hamden_psw/channels.tcl

# M7 kept off the switch's side pins
# The switch's west and east pins lie on M4 and M6, 0.4 um deep, and its abstract blocks M1 to M6
# alone. In the ninth pass the detailed router reached some of them from M7 over the switch's edge:
# an M6 stub entered on a neighbouring pin's track, climbed to M7 on that pin and came down on its
# own, and 8 shorts were left there. With M7 blocked over the pins, and 0.3 um out from the edge for
# the via's end-of-line space, each pin is reached along its own track.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set outside [ord::microns_to_dbu 0.3]
set inside [ord::microns_to_dbu 0.6]
set margin [ord::microns_to_dbu 1.0]
set switch [$block findInst u_switch]
set box [$switch getBBox]
foreach side {west east} {
  set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
  set low {}
  set high {}
  foreach iterm [$switch getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == $edge || [$pin xMax] == $edge} {
      set low [expr {$low eq "" ? [$pin yMin] : min($low, [$pin yMin])}]
      set high [expr {$high eq "" ? [$pin yMax] : max($high, [$pin yMax])}]
    }
  }
  if {$low eq ""} {
    error "route_pre: no switch pin on the $side edge"
  }
  if {$side eq "west"} {
    odb::dbObstruction_create $block $m7 [expr {$edge - $outside}] [expr {$low - $margin}] \
      [expr {$edge + $inside}] [expr {$high + $margin}]
  } else {
    odb::dbObstruction_create $block $m7 [expr {$edge - $inside}] [expr {$low - $margin}] \
      [expr {$edge + $outside}] [expr {$high + $margin}]
  }
  puts "route_pre: M7 blocked over the switch's $side pins, y [ord::dbu_to_microns $low] to [ord::dbu_to_microns $high] um"
}
