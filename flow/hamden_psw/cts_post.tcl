source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/hamden_psw/clock_tree.tcl

# axi_clk to the clk insertion delay
# The bridge is timed in a 1 ns window between the two clocks, so the small axi_clk tree is delayed at
# its root near the pin by a string of the spines' delay buffers, until its mean latency at the top's
# registers is within half a buffer of clk's, averaged over both corners as the taps are. The top's
# clk registers are balanced with the partitions' own, about 900 ps from the pin at the slow corner
# (clock_tree.tcl). In the eleventh pass 35 BUFx4 pads, slowed more at the slow corner than the
# spines' BUFx12, left axi_clk 14.4 ps late at the slow corner and 15.9 ps early at the fast corner
# on placement estimates. The pads are set again on the extraction after routing (clock_trim.tcl).
set block [ord::get_db_block]
set pin_box [lindex [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBoxes] 0]
set pad_location [list [expr {[ord::dbu_to_microns [$pin_box xMax]] + 3.0}] \
  [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
proc axi_clk_steps {} {
  set steps 0.0
  foreach corner {fast slow} {
    set early [expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival axi_clk $corner]}]
    set steps [expr {$steps + $early / [dict get $::clock_buffer_delay $corner] / 2}]
  }
  return [expr {int(round($steps))}]
}
set pads 0
while {[set steps [axi_clk_steps]] > 0} {
  if {$pads + $steps > 60} {
    error "cts: axi_clk is still $steps buffers early after $pads"
  }
  for {set index 0} {$index < $steps} {incr index} {
    insert_buffer -buffer_cell $::clock_delay_buffer -net [[[$block findBTerm axi_clk] getNet] getName] \
      -location $pad_location -buffer_name axi_clk_pad_$pads -net_name axi_clk_pad
    incr pads
  }
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/4_clock_balance.rpt w]
puts $report "axi_clk pad buffers: $pads"
foreach corner {slow fast} {
  puts $report [format "%s: mean latency at the top's registers clk %.1f ps, axi_clk %.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
close $report
report_clock_latency -include_internal_latency -digits 1 >> $::env(REPORTS_DIR)/4_clock_balance.rpt

# timing repair against the built tree
# The port delays count from the mean register arrival, so the constraints are read again now that
# the tree exists.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup

# hold repair with delay cells
# The fabric, link and AXI pins have no minimum delay, and their paths get no reconvergence credit,
# so each needs 60 to 100 ps at the fast corner (5% derate each way on about 460 ps of latency).
# The platform bars the HB delay cells with the other weak cells; they are freed for hold repair
# alone, where one HB4xp67 gives 34 ps against 13 ps from a BUFx2. Hold repair can still reach the
# resizer's buffer limit (RSZ-0060). The buffers that it has added stay, and the misses left are
# reported.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
set hold_failed [catch {repair_timing_helper -hold} message]
set_dont_use $delay_cells
if {$hold_failed} {
  if {![string match *RSZ-0060* $message] && ![string match "*Max buffer count*" $message]} {
    error $message
  }
  utl::warn FLW 903 "hold repair stopped at the buffer limit: $message"
}

# Where an endpoint's short and long paths meet only at its last gate, repair stops with the miss
# left (RSZ-0064). Those get a delay cell in front of the first gate input on the short path whose
# setup slack pays for it.
source $::env(PROJECT_ROOT)/flow/common/hold_fix.tcl
proc legalize_and_estimate {} {
  detailed_placement
  estimate_parasitics -placement
}
unset_dont_use $delay_cells
set added [repair_hold_branches fast $::env(HOLD_SLACK_MARGIN) 4 HB4xp67_ASAP7_75t_R 60.0 legalize_and_estimate]
set_dont_use $delay_cells
puts "hold: $added delay cells on short branches"
report_worst_slack -min
detailed_placement
check_placement -verbose
