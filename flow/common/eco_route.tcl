proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set shape {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend shape [$wire getOpcode $index] [$wire getData $index]
  }
  return [join $shape]
}

read_db $::env(RESULTS_DIR)/6_eco_repair.odb
set block [ord::get_db_block]

# pins without access
# On a routed block the router can stop with DRT-1231 (a pin without an access point) on a net that
# was not touched. That net's wire is destroyed too, and the routing is run again in a new session,
# because a second detailed_route in the session that stopped leaves its later iterations idle.
set access_file $::env(RESULTS_DIR)/6_eco_access.txt
proc pin_net {block pin} {
  set term [lindex [split $pin /] end]
  set inst [$block findInst [string range $pin 0 end-[expr {[string length $term] + 1}]]]
  if {$inst ne "NULL"} {
    return [[$inst findITerm $term] getNet]
  }
  return [[$block findBTerm $term] getNet]
}
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach pin [split [string trim [read $file]] \n] {
    set net [pin_net $block $pin]
    puts "eco: $pin had no access point, wire of [$net getName] destroyed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $file
}

# Every net that still has a wire was left alone by the repair, and its wire is kept for the
# comparison after routing.
set kept [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set kept [$net getName] [wire_shape $net]
  }
}

# full reroute
# With ECO_REROUTE_ALL=1 every wire is destroyed and the guides are kept. The switch's first round of
# the twelfth pass stopped on DRT-1231 in three sessions in a row, each time at a new pin of a net
# that the repair had left alone.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set kept [dict create]
  puts "eco: every wire destroyed, guides kept"
}

# detailed routing
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![string match DRT-1231* $message] || [llength $pins] == 0} {
    error $message
  }
  set file [open $access_file a]
  foreach {line pin} $pins {
    puts $file $pin
  }
  close $file
  error "DRT-1231 on [expr {[llength $pins] / 2}] pins, listed in $access_file for the next session"
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
set changed 0
dict for {name shape} $kept {
  if {[wire_shape [$block findNet $name]] ne $shape} {
    incr changed
  }
}
puts "eco: $changed of [dict size $kept] nets that were not touched have a new wire"

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
