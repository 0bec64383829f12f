# constraint check
set report $::env(REPORTS_DIR)/2_1_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks > $report
set file [open $report]
set found [string trim [read $file]]
close $file
if {$found ne ""} {
  error "check_setup found:\n$found"
}
