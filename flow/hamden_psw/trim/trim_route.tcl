# detailed routing of the clock trim's nets
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_trim.odb 5_1_grt.sdc
source /opt/signoff/sdc.tcl
source $::env(PROJECT_ROOT)/flow/hamden_psw/clock_procs.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# pins without access
# The router can stop with DRT-1231 (a pin without an access point) on a net beside the changed
# ones. That net's wire is destroyed too, and routing runs again in a new session.
set access_file $::env(RESULTS_DIR)/5_2_trim_access.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach pin [split [string trim [read $file]] \n] {
    set term [lindex [split $pin /] end]
    set inst [$block findInst [string range $pin 0 end-[expr {[string length $term] + 1}]]]
    set net [expr {$inst ne "NULL" ? [[$inst findITerm $term] getNet] : [[$block findBTerm $term] getNet]}]
    puts "trim route: $pin had no access point, wire of [$net getName] destroyed"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  close $file
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_2_trim_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/trim_maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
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
check_antennas -report_file $::env(REPORTS_DIR)/5_2_trim_antennas.log
write_db $::env(RESULTS_DIR)/5_2_route.odb

# latencies after the trim
# The database is written ahead of the extraction (extract.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_trim.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_trim.spef
}
# The arrivals that the report reads (clock_arrival_at) come from the search that a slack query
# brings up to date, as in clock_trim.tcl.
sta::worst_slack_cmd max
set report [open $::env(REPORTS_DIR)/5_2_clock_trim.rpt a]
puts $report "\nafter the trim, on the extraction of the routed database"
clock_tap_report $report [clock_taps]
close $report
