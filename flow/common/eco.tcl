source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/common/hold_fix.tcl

proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

proc read_signoff_parasitics {} {
  read_spef -corner slow $::env(ECO_SPEF)/SS.spef
  read_spef -corner fast $::env(ECO_SPEF)/FF.spef
}

# routed database
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# parasitics
# Every net is estimated first and then annotated from sign-off's SPEF, so that the nets which
# repair makes or changes get an estimate of their own instead of no wire at all (EST-0027).
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
read_signoff_parasitics

# The port budgets count from the registers' mean clock arrival, so the SDC is read after the
# parasitics, as sign-off reads it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Shift mode loads the link outputs with 10 fF, twice the functional load, and repair is held to
# the larger one. A reduced SPEF network keeps the port load that it was reduced with, so the
# SPEF is read again after the change.
set_load 10 [get_ports -filter "direction == output" link_*]
read_signoff_parasitics

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# start state
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
}
set port_nets [dict create]
foreach bterm [$block getBTerms] {
  dict set port_nets [$bterm getName] [[$bterm getNet] getName]
}

global_route -start_incremental

# slew and capacitance
# repair_design does not judge a port's own slew, and some link drivers stand 60 to 145 um from
# their pins. An output whose slew exceeds the repair bound gets a buffer at its pin, and repair
# then buffers the long wire to it. The ports are judged first, while their nets still carry the
# extracted parasitics, because a net that repair resizes is then timed on a placement estimate,
# which put link_tx_data[226] under 128 ps where extraction gave 180 ps.
set slew_bound [expr {[sta::max_slew_check_limit] * (1 - $::env(SLEW_MARGIN) / 100.0)}]
set core [$block getCoreArea]
set port_buffers 0
# The property slew_max gives the falling slew alone, so both edges are read.
foreach port [get_ports -filter "direction == output"] {
  if {max([get_property $port slew_max_rise], [get_property $port slew_max_fall]) <= $slew_bound} {
    continue
  }
  set bterm [$block findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_port_buffer -net_name eco_port_net
  incr port_buffers
}
puts "eco: $port_buffers output ports buffered at their pins"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# setup, then hold
# Only buffering, sizing and Vt swaps are allowed, so buffer removal, pin swaps and cloning are
# skipped. The multi-corner session reads about 3 ps better than sign-off on the port input
# paths, so setup gets a 5 ps margin.
set moves {-skip_buffer_removal -skip_pin_swap -skip_gate_cloning}
repair_timing -setup -setup_margin 5 {*}$moves
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$moves
set branch_buffers [repair_hold_branches fast $::env(HOLD_SLACK_MARGIN) 4 BUFx2_ASAP7_75t_R 45.0 {}]
puts "eco: $branch_buffers hold buffers on short branches"

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# legalization
# Every cell that repair left alone is locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# changed instances and their nets
set added 0
set resized 0
set moved 0
set registers 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
  if {![dict exists $before $name]} {
    incr added
    set nets [lindex $now 3]
  } else {
    set was [dict get $before $name]
    if {$now eq $was} {
      continue
    }
    if {[lindex $now 0] ne [lindex $was 0]} {
      incr resized
      if {[[$inst getMaster] isSequential]} {
        incr registers
      }
    } elseif {[lrange $now 1 2] ne [lrange $was 1 2]} {
      incr moved
    }
    if {[lrange $now 0 2] ne [lrange $was 0 2]} {
      set nets [concat [lindex $now 3] [lindex $was 3]]
    } else {
      set nets {}
      foreach net_now [lindex $now 3] net_was [lindex $was 3] {
        if {$net_now ne $net_was} {
          lappend nets $net_now $net_was
        }
      }
    }
  }
  foreach net $nets {
    dict set touched $net 1
  }
}
foreach bterm [$block getBTerms] {
  if {[dict get $port_nets [$bterm getName]] ne [[$bterm getNet] getName]} {
    dict set touched [[$bterm getNet] getName] 1
  }
}
set total [dict size $before]
puts [format "eco: %d added, %d resized (%d registers), %d moved of %d instances (%.2f%%)" \
  $added $resized $registers $moved $total [expr {100.0 * ($added + $resized + $moved) / $total}]]

# wires of the touched nets
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: wires of $rerouted nets destroyed"
global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_eco_repair.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
