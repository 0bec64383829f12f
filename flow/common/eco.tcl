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

# Pins over the slew bound, as report_check_types lists them against a temporary limit.
proc slew_violators {bound} {
  set limit [sta::max_slew_check_limit]
  set_max_transition $bound [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc net_slew {net} {
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set slew [expr {max($slew, [get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  }
  return $slew
}

proc drive {cell} {
  if {![regexp {x(\d+)(p(\d+))?} $cell -> whole - fraction]} {
    return 0
  }
  return [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}]
}

# A driver whose net is over the bound is given the next stronger cell of its function and Vt
# until the net meets the bound, which costs a slow input far less than a repeater. A larger cell
# loads its own driver, so a size that leaves a path through it under setup_floor (ps) with less
# slack than before is undone. Drivers that no size serves are left to repair_design.
proc upsize_slow_drivers {bound setup_floor} {
  set registers [dict create]
  foreach cell [all_registers] {
    dict set registers [get_full_name $cell] 1
  }
  set resized 0
  set seen [dict create]
  foreach name [slew_violators $bound] {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    }
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set db_net [sta::sta_to_db_net $net]
    if {[dict exists $registers [get_full_name $inst]] || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set master [get_property $inst ref_name]
    set vt [lindex [split $master _] end]
    set family [regsub {x\d+(p\d+)?f?_.*} $master ""]
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
      set cell [get_name $lib_cell]
      if {![regexp "^${family}x\\d+(p\\d+)?f?_ASAP7_75t_$vt\$" $cell]
          || [drive $cell] <= [drive $master] || [is_dont_use $cell]} {
        continue
      }
      lappend sizes [list [drive $cell] $cell]
    }
    set sizes [lsort -unique $sizes]
    set slack [get_property $driver slack_max]
    foreach size [lsort -real -index 0 $sizes] {
      replace_cell $inst [lindex $size 1]
      if {[net_slew $net] <= $bound} {
        break
      }
    }
    set now [get_property $driver slack_max]
    if {[net_slew $net] > $bound || ($now < $slack && $now < $setup_floor)} {
      replace_cell $inst $master
    } elseif {[get_property $inst ref_name] ne $master} {
      incr resized
    }
  }
  return $resized
}

proc is_dont_use {cell} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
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

# ECO constraints
# The port budgets count from the registers' mean clock arrival, so the SDC is read after the
# parasitics, as sign-off reads it. The ECO database carries the functional constraints as read here.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# A level's own preparation before repair (ECO_PRE_REPAIR_TCL): the top holds its nets across the
# partitions, over which no buffer can stand, and wraps the legalizer so that cells over a partition
# move to its edge first, since its rows lie only in the strips and channels.
if {[info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne ""} {
  source $::env(ECO_PRE_REPAIR_TCL)
}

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
# their pins. An output whose slew exceeds the repair bound gets a repeater halfway between its
# driver and its pin, which adds less delay than a buffer at the pin followed by one on the wire to
# it (a BUFx4 at fab_out_active's pin cost 86 ps of its 700 ps budget). The ports are judged first,
# while their nets still carry the extracted parasitics, because a net that repair resizes is then
# timed on a placement estimate, which put link_tx_data[226] under 128 ps where extraction gave 180 ps.
# Nets that repair leaves alone keep their extracted parasitics, so repair aims at the limit itself,
# or ECO_SLEW_MARGIN (percent) under it.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set slew_bound [expr {[sta::max_slew_check_limit] * (1 - $slew_margin / 100.0)}]
set core [$block getCoreArea]
set port_buffers 0
# The property slew_max gives the falling slew alone, so both edges are read.
foreach port [get_ports -filter "direction == output"] {
  if {max([get_property $port slew_max_rise], [get_property $port slew_max_fall]) <= $slew_bound} {
    continue
  }
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  set x [$pin xCenter]
  set y [$pin yCenter]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
    set x [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 2}]
    set y [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 2}]
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_port_buffer -net_name eco_port_net
  incr port_buffers
}
puts "eco: $port_buffers output ports buffered halfway to their pins"
puts "eco: [upsize_slow_drivers $slew_bound 10.0] drivers upsized for slew"
# Cells resized outside repair leave the estimator with nets to redo, which repair on the top refused
# (EST-0104), so the parasitics are made again: the estimate for every net, then the SPEF, which still
# fits every net whose pins are unchanged.
estimate_parasitics -placement
read_signoff_parasitics
repair_design -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN)
read_signoff_parasitics
report_worst_slack -max
report_tns

# setup, then hold
# Only buffering, sizing and Vt swaps are allowed, so buffer removal, pin swaps and cloning are
# skipped. The multi-corner session reads about 3 ps better than sign-off on the port input
# paths, so setup gets a 5 ps margin, or ECO_SETUP_MARGIN (ps).
# Every net at a cell that repair resizes falls back to a placement estimate, which read 9 ps
# worse than extraction on the worst path after slew repair and 23 ps after setup repair. The SPEF
# is therefore read again after each step, which restores every net whose pins are unchanged. A
# second setup pass on that view took the worst path from -6.0 to -13.3 ps, so there is one.
set moves {-skip_buffer_removal -skip_pin_swap -skip_gate_cloning}
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
repair_timing -setup -setup_margin $setup_margin {*}$moves
read_signoff_parasitics
report_worst_slack -max
report_tns
# A level may free delay cells for hold repair alone (ECO_HOLD_CELLS, lib cell patterns), as the
# top's tree stage does: its link and fabric inputs each need tens of ps at the fast corner, where
# an HB4xp67 gives 34 ps against 13 ps from a BUFx2. On the eighth pass's top, at 10 ps of hold
# uncertainty, hold repair added 4,221 BUFx2 without them and 2,262 HB4xp67 with them.
set hold_cells {}
if {[info exists ::env(ECO_HOLD_CELLS)] && [llength $::env(ECO_HOLD_CELLS)] > 0} {
  set hold_cells [get_lib_cells $::env(ECO_HOLD_CELLS)]
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$moves
if {[llength $hold_cells] > 0} {
  set_dont_use $hold_cells
}
read_signoff_parasitics
set branch_buffers [repair_hold_branches fast $::env(HOLD_SLACK_MARGIN) 4 BUFx2_ASAP7_75t_R 45.0 {}]
puts "eco: $branch_buffers hold buffers on short branches"

report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# shift mode
# The shift SDC replaces the functional one in the same session, with the same loads, so the
# annotated parasitics stay valid. OpenSTA passes no clock through a clock gate whose test enable
# is held at 1, so registers behind gates get their shift hold repair in the functional pass above,
# where scan_en is free and the scan inputs are timed as well.
# The top's scan ports take their delays from the registers' mean clock arrival (a reference pin),
# which OpenSTA can neither replace nor unset, so its shift SDC cannot follow the functional one in a
# session. The top sets ECO_SHIFT_PASS=0: its functional pass already times the scan paths with
# scan_en free, and the sign-off of the ECO revision judges shift mode.
if {![info exists ::env(ECO_SHIFT_PASS)] || $::env(ECO_SHIFT_PASS)} {
  read_sdc $::env(ECO_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -min
  repair_design -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$moves
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
} else {
  puts "eco: no shift-mode pass (ECO_SHIFT_PASS=0)"
}

# legalization
# Every cell that repair left alone is locked, so only new and resized cells move. (The top's
# preparation wraps the legalizer, which then first moves cells off the partitions.)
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
