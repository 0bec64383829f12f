# top clock distribution
# The tree builder puts the partitions' clock pins and every clock gate on one macro tree and the
# ungated registers on another, and balances the two with strings of delay buffers, which left the
# fabric pipeline about 100 ps after the partitions' flops and spread the top's registers over
# 250 ps. Its upper levels are replaced here by two buffered trunks from the clk pin, one along the
# north strip and one down the west region and along the channel above the ports. Each partition
# pin, clock gate of the fabric pipeline, group of counter gates and group of register clusters is
# driven by a buffer of its own, fed from its nearest trunk buffer through a number of delay
# buffers. The counts bring every group to the latency of the latest one, the partitions' own tree
# included, averaged over both corners, on placement estimates. After detailed routing the taps are
# moved again on the extraction (clock_trim.tcl). The local trees below the gates and the register
# clusters are the tree builder's.
set ::clock_trunk_buffer BUFx12_ASAP7_75t_L
# Trunk buffers stand 100 um apart, and 50 um apart along the channel above the ports. At 100 um there
# the balance, struck on placement estimates, missed the extracted tree of the eighth pass: a hop
# along the channel, beside the buses that cross it, took 46 to 70 ps at the fast corner against 30
# to 35 ps in the north band, which left the ports' clock pins late (hold -29.5 ps at port 2's link
# inputs, levels spread 52.1 ps at the slow corner). A hop's wire delay grows with the square of its
# length, so halving the step quarters the part of each hop that the estimate misses. Halving it
# everywhere put 95 ps on the latest tap at the slow corner.
set ::clock_trunk_step 100.0
set ::clock_channel_step 50.0

source $::env(PROJECT_ROOT)/flow/hamden_psw/clock_procs.tcl

set block [ord::get_db_block]
set clock_root [[$block findBTerm clk] getNet]

# upper tree out, gates beside their first buffer
lassign [clock_upper_tree $clock_root] clock_sinks removed
clock_remove $removed
set moved [clock_gates_to_loads]
puts "clock tree: [llength $removed] upper tree buffers removed, [llength $clock_sinks] sinks, $moved clock gates moved"

# trunks
set core [$block getCoreArea]
set west [expr {[ord::dbu_to_microns [$core xMin]] + 2.0}]
set east [expr {[ord::dbu_to_microns [$core xMax]] - 4.0}]
set north [expr {[ord::dbu_to_microns [$core yMax]] - 4.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "psw_port"} {
    set channel_y [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + 4.0}]
  }
}
set root_buffer [clock_make_buffer clk_root $::clock_trunk_buffer $west $north $clock_root]
set root_net [clock_output_net $root_buffer]
set nodes [list [list $root_net $west $north]]
lappend nodes {*}[clock_trunk clk_trunk_north $root_net \
  [list [expr {$west + $::clock_trunk_step}] $north $east $north]]
set west_nodes [clock_trunk clk_trunk_west $root_net \
  [list $west [expr {$north - $::clock_trunk_step}] $west $channel_y]]
lappend nodes {*}$west_nodes
lappend nodes {*}[clock_trunk clk_trunk_channel [lindex $west_nodes end 0] \
  [list $west $channel_y $east $channel_y] $::clock_channel_step]

# taps
# A clock gate of the fabric pipeline has a tap of its own. Counter gates and register clusters
# share one, up to eight within 40 um.
set kinds {}
foreach sink $clock_sinks {
  set inst [$sink getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [$inst getName]
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
    if {[llength [clock_registers [[$inst findITerm GCLK] getNet]]] > 64} {
      set kind [$inst getName]
    }
  } else {
    set kind cluster
  }
  dict lappend kinds $kind [list $sink {*}[clock_pin_location $sink]]
}
set groups {}
dict for {kind members} $kinds {
  foreach cluster [clock_clusters $members 8 40.0] {
    set xs {}
    set ys {}
    foreach member $cluster {
      lappend xs [lindex $member 1]
      lappend ys [lindex $member 2]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set node [clock_nearest_node $nodes $x $y]
    set name clk_tap_[llength $groups]
    set driver [clock_make_buffer $name $::clock_delay_buffer $x $y [lindex $node 0]]
    foreach member $cluster {
      [lindex $member 0] disconnect
      [lindex $member 0] connect [clock_output_net $driver]
    }
    set first [lindex $cluster 0 0]
    set partition [expr {[[[$first getInst] getMaster] isBlock] ? $first : ""}]
    lappend groups [dict create name $name driver $driver node $node partition $partition \
      registers [clock_registers [clock_output_net $driver]] pads 0]
  }
}
puts "clock tree: [expr {[llength $nodes] - 1}] trunk buffers, [llength $groups] taps"

# delay buffers
# The target is the latest tap before any delay buffer. Each pass moves every tap by the number of
# buffers that its error at the two corners comes to on average.
set corners {fast slow}
set targets {}
foreach pass {1 2 3 4} {
  clock_update
  set latencies {}
  foreach corner $corners {
    set values {}
    foreach group $groups {
      lappend values [clock_group_latency $group $corner]
    }
    dict set latencies $corner $values
    if {$pass == 1} {
      dict set targets $corner [tcl::mathfunc::max {*}$values]
    }
  }
  set changed 0
  set next {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set steps 0.0
    foreach corner $corners {
      set early [expr {[dict get $targets $corner] - [lindex [dict get $latencies $corner] $index]}]
      set steps [expr {$steps + $early / [dict get $::clock_buffer_delay $corner] / [llength $corners]}]
    }
    set count [expr {max(0, [dict get $group pads] + int(round($steps)))}]
    if {$count != [dict get $group pads]} {
      set group [clock_tap_spine $group $count]
      incr changed
    }
    lappend next $group
  }
  set groups $next
  puts [format "clock tree: pass %d, target fast %.1f slow %.1f ps, %d taps moved" $pass \
    [dict get $targets fast] [dict get $targets slow] $changed]
  if {$changed == 0} {
    break
  }
}
clock_trim_spines

set delays 0
foreach name [array names ::clock_spines] {
  incr delays [llength $::clock_spines($name)]
}
puts "clock tree: $delays delay buffers"

# The tree's new buffers are legalized before timing repair, off the partitions as in channels.tcl.
move_off_partitions
detailed_placement
clock_update
