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
source $::env(PROJECT_ROOT)/flow/hamden_psw/guides.tcl
set block [ord::get_db_block]
set allowance [expr {100 * [$block getDbUnitsPerMicron]}]
set clock_allowance [expr {20 * [$block getDbUnitsPerMicron]}]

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

  set gcells [pin_gcells $net]
  lassign $gcells pins x0 y0 x1 y1
  set before [guide_length $net]
  set slack $allowance
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] <= 3} {
    set slack $clock_allowance
  }
  if {$before <= ($x1 - $x0) + ($y1 - $y0) + $slack} {
    continue
  }
  straight_guides $net $gcells
  puts [format "straight guides: %s, %.1f um of guides for %.1f um of pin spread" [$net getName] \
    [expr {$before / 1000.0}] [expr {(($x1 - $x0) + ($y1 - $y0)) / 1000.0}]]
  incr straightened
}
puts "straight guides: $straightened nets"
