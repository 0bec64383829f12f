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

# Every net that still has a wire was left alone by the repair, and its wire is kept for the
# comparison after routing.
set kept [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set kept [$net getName] [wire_shape $net]
  }
}

# detailed routing
# On a routed block the router can stop with DRT-1231 (a pin without an access point) on a net that
# was not touched. That net's wire is destroyed too and the routing is run again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt == 3 || ![string match DRT-1231* $message] || [llength $pins] == 0} {
    error $message
  }
  foreach {line pin} $pins {
    set term [lindex [split $pin /] end]
    set inst [$block findInst [string range $pin 0 end-[expr {[string length $term] + 1}]]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm $term] getNet]
    } else {
      set net [[$block findBTerm $term] getNet]
    }
    puts "eco: $pin has no access point, wire of [$net getName] destroyed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict unset kept [$net getName]
  }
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
