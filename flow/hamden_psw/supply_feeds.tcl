# feed rows of the chip's M8 grid over the station
# The chip's M8 straps cross the station at a 40 um pitch for each rail, VDD at 20 um past each
# multiple of 40 and VSS on the multiples, as the integration notes assume. power_sources.tcl puts a
# feed point at each crossing with one of the top's M7 straps of the same net, and pdn_post.tcl adds
# M7 straps where the first VSS row lies far from the die's edge.
set ::feed_pitch 40.0
set ::feed_first [dict create VDD 20.0 VSS 40.0]
