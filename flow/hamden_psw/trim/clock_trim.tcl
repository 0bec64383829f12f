# clock trim on the routed top
# The tree stage balances the taps on placement estimates. On the extraction of the eleventh pass's
# routed top they came out 7 to 95 ps before the stage's target at the slow corner, the north band's
# taps the most, which failed sign-off's port-register skew (59.0 ps) and left axi_clk 62.8 ps after
# clk. Here every tap is moved along its spine to the place whose predicted latency lies closest to
# the target at both corners, from the extracted arrivals along the spine, and axi_clk's pads are
# added or removed at its pin to follow the predicted mean of clk's registers. The target is the
# partitions' mean latency, since their trees are fixed. The changed nets are routed again in a
# session of their own (trim_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_untrimmed.odb 5_1_grt.sdc
source /opt/signoff/sdc.tcl
source $::env(PROJECT_ROOT)/flow/hamden_psw/clock_procs.tcl
source $::env(PROJECT_ROOT)/flow/hamden_psw/channels.tcl
source $::env(PROJECT_ROOT)/flow/hamden_psw/guides.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extraction of the session before (extract.tcl)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_untrimmed.spef
}
sta::worst_slack_cmd max

set groups [clock_taps]
set report [open $::env(REPORTS_DIR)/5_2_clock_trim.rpt w]
puts $report "before the trim, on the extraction of the routed database"
clock_tap_report $report $groups

# target
set target {}
foreach corner {slow fast} {
  set latencies {}
  foreach group $groups {
    if {[dict get $group partition] ne ""} {
      lappend latencies [clock_group_latency $group $corner]
    }
  }
  dict set target $corner [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}
puts $report [format "target: the partitions' mean, slow %.1f fast %.1f ps" [dict get $target slow] [dict get $target fast]]

# A string's place p is the net after p of its buffers. Its arrival there is read from the extraction
# up to the string's end, and one buffer delay is added for each place beyond it.
proc string_arrival {arrivals place corner} {
  set last [expr {[llength $arrivals] - 1}]
  set known [lindex $arrivals [expr {min($place, $last)}] 1]
  return [expr {[dict get $known $corner] + max(0, $place - $last) * [dict get $::clock_buffer_delay $corner]}]
}

# the place in [low, high] whose predicted latencies lie closest to the targets at both corners
proc best_place {arrivals current latencies targets low high} {
  set best {}
  for {set place $low} {$place <= $high} {incr place} {
    set miss 0.0
    foreach corner {slow fast} {
      set shift [expr {[string_arrival $arrivals $place $corner] - [string_arrival $arrivals $current $corner]}]
      set miss [expr {max($miss, abs([dict get $latencies $corner] + $shift - [dict get $targets $corner]))}]
    }
    if {$best eq "" || $miss < [lindex $best 1] - 0.05} {
      set best [list $place $miss]
    }
  }
  return [lindex $best 0]
}

proc pin_arrivals {iterm {clock clk}} {
  return [dict create slow [clock_arrival_at $iterm slow $clock] fast [clock_arrival_at $iterm fast $clock]]
}

# start state
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
}

# taps along their spines
# Every change is planned on the extraction before the first is made. The top's registers are
# counted at their predicted latency, so that axi_clk can follow their mean.
set moves {}
set register_count 0
set register_total {slow 0.0 fast 0.0}
foreach group $groups {
  lassign [dict get $group node] trunk
  set arrivals {}
  foreach iterm [$trunk getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend arrivals [list $iterm [pin_arrivals $iterm]]
    }
  }
  foreach buffer $::clock_spines([$trunk getName]) {
    lappend arrivals [list [$buffer findITerm Y] [pin_arrivals [$buffer findITerm Y]]]
  }
  set latencies [dict create slow [clock_group_latency $group slow] fast [clock_group_latency $group fast]]
  set current [dict get $group pads]
  set place [best_place $arrivals $current $latencies $target 0 [expr {[llength $arrivals] + 8}]]
  set registers [llength [dict get $group registers]]
  incr register_count $registers
  foreach corner {slow fast} {
    set shift [expr {[string_arrival $arrivals $place $corner] - [string_arrival $arrivals $current $corner]}]
    dict set latencies $corner [expr {[dict get $latencies $corner] + $shift}]
    dict set register_total $corner [expr {[dict get $register_total $corner] + $registers * [dict get $latencies $corner]}]
  }
  if {$place != $current} {
    puts $report [format "%s: %d to %d delay buffers, predicted slow %.1f fast %.1f ps" [dict get $group name] \
      $current $place [dict get $latencies slow] [dict get $latencies fast]]
    lappend moves [list $group $place]
  }
}
set register_mean [dict map {corner total} $register_total {expr {$total / $register_count}}]
puts $report [format "clk registers' predicted mean: slow %.1f fast %.1f ps" \
  [dict get $register_mean slow] [dict get $register_mean fast]]

# axi_clk pads
# The pads stand in a string from the pin, and the string is shortened or lengthened at the pin, so
# that axi_clk's registers come to the predicted mean of clk's.
set axi_net [[$block findBTerm axi_clk] getNet]
set pads {}
set net $axi_net
while {[llength [set loads [clock_input_iterms $net]]] == 1 && [string match axi_clk_* [[[lindex $loads 0] getInst] getName]]} {
  lappend pads [[lindex $loads 0] getInst]
  set net [clock_output_net [lindex $pads end]]
}
# Place q keeps the q pads nearest the registers, so its arrival is the delay of those pads, read from
# the extraction for a shorter string.
set ends {}
if {[llength $pads] > 0} {
  lappend ends [pin_arrivals [[lindex $pads 0] findITerm A] axi_clk]
}
foreach pad $pads {
  lappend ends [pin_arrivals [$pad findITerm Y] axi_clk]
}
set kept [llength $pads]
set arrivals {}
for {set place 0} {$place <= $kept} {incr place} {
  set delays {}
  foreach corner {slow fast} {
    dict set delays $corner [expr {$place == 0 ? 0.0 :
      [dict get [lindex $ends end] $corner] - [dict get [lindex $ends [expr {$kept - $place}]] $corner]}]
  }
  lappend arrivals [list "" $delays]
}
set latencies [dict create slow [mean_clock_arrival axi_clk slow] fast [mean_clock_arrival axi_clk fast]]
set place [best_place $arrivals $kept $latencies $register_mean 0 [expr {$kept + 8}]]
foreach corner {slow fast} {
  set shift [expr {[string_arrival $arrivals $place $corner] - [string_arrival $arrivals $kept $corner]}]
  dict set latencies $corner [expr {[dict get $latencies $corner] + $shift}]
}
puts $report [format "axi_clk: %d to %d pads, predicted slow %.1f fast %.1f ps" $kept $place \
  [dict get $latencies slow] [dict get $latencies fast]]

# changes
foreach move $moves {
  clock_tap_spine {*}$move
}
clock_trim_spines
for {set index $kept} {$index < $place} {incr index} {
  set pin_box [lindex [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBoxes] 0]
  insert_buffer -buffer_cell $::clock_delay_buffer -net [$axi_net getName] \
    -location [list [expr {[ord::dbu_to_microns [$pin_box xMax]] + 3.0}] \
      [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]] \
    -buffer_name axi_clk_trim_$index -net_name axi_clk_trim
}
for {set index $kept} {$index > $place} {incr index -1} {
  set pad [lindex $pads [expr {$kept - $index}]]
  set output [clock_output_net $pad]
  foreach load [clock_input_iterms $output] {
    $load disconnect
    $load connect $axi_net
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# legalization of the new buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of the changed nets
set touched [dict create]
dict for {name was} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set nets [lindex $was 2]
  } else {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
    if {$now eq $was} {
      continue
    }
    set nets [concat [lindex $now 2] [lindex $was 2]]
  }
  foreach net $nets {
    dict set touched $net 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach net [pin_nets $inst] {
      dict set touched $net 1
    }
  }
}
# An incremental global route of the read database routes every net again with the stock router,
# which had left the trim's routing session of the twelfth pass 351,373 violations at 30% of its first
# iteration. The changed nets get straight guides instead (guides.tcl).
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  straight_guides $net [pin_gcells $net]
  incr rerouted
}
puts $report "[llength $moves] taps moved, wires of $rerouted nets destroyed"
close $report
write_db $::env(RESULTS_DIR)/5_2_trim.odb
