# units: ps and fF

# clocks
# Both clocks run at 10 ns during shift, still with aligned rising edges, so chains on clk and
# the chain on axi_clk can share the scan ports' timing.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
# The station accepts 20 ps of skew between the clk and axi_clk pins (integration notes, Clocks), which
# paths between the two clocks take on top of their own uncertainty.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 25 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 25 -from [get_clocks axi_clk] -to [get_clocks clk]

# shift mode
# scan_en is held high in this mode, so every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# derates and limits
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 160 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# scan chains
# The tester launches and samples the chains at 100 MHz and is given half the period on each side.
# Chain 53 is the top's own chain on axi_clk, every other chain is on clk.
set axi_scan_inputs [get_ports {scan_in[53]}]
set axi_scan_outputs [get_ports {scan_out[53]}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 53} {incr chain} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 5000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 5000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$axi_outside -max 5000 $axi_scan_inputs
set_input_delay {*}$axi_outside -min 0 $axi_scan_inputs
set_output_delay {*}$axi_outside -max 5000 $axi_scan_outputs
set_output_delay {*}$axi_outside -min 0 $axi_scan_outputs

# functional ports
# These keep their functional budgets, which are loose at 10 ns, so that every port stays constrained.
set link_inputs [get_ports -filter "direction == input" link*]
set link_outputs [get_ports -filter "direction == output" link*]
set_input_delay {*}$clk_outside -max 350 $link_inputs
set_input_delay {*}$clk_outside -min 0 $link_inputs
set_output_delay {*}$clk_outside -max 350 $link_outputs
set_output_delay {*}$clk_outside -min 0 $link_outputs

set fabric_inputs [get_ports -filter "direction == input" fab*]
set fabric_outputs [get_ports -filter "direction == output" fab*]
set_input_delay {*}$clk_outside -max 550 $fabric_inputs
set_input_delay {*}$clk_outside -min 0 $fabric_inputs
set_output_delay {*}$clk_outside -max 550 $fabric_outputs
set_output_delay {*}$clk_outside -min 0 $fabric_outputs

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 900 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
set_output_delay {*}$axi_outside -max 500 [get_ports irq]
set_output_delay {*}$axi_outside -min 0 [get_ports irq]

# resets
# rst_n and axi_rst_n are asserted at any time and reach only the asynchronous clear of their
# two-stage synchronizers. Their delay is bounded to one functional clk period, and removal is
# not checked because release is taken up by the synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
