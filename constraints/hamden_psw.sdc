# units: ps and fF

# clocks
# axi_clk is clk divided by two outside the station, with rising edges aligned at the pins.
# Paths between the two are synchronous, and the default edge pairing gives them the 1 ns window.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
# The station accepts 20 ps of skew between the clk and axi_clk pins (integration notes, Clocks), which
# paths between the two clocks take on top of their own uncertainty.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 25 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 25 -from [get_clocks axi_clk] -to [get_clocks clk]

# functional mode
# Sign-off holds scan_en low in this mode, so every scan flop and clock gate takes its functional
# input. The flow leaves it free, because repair skips a constant net and the enable reaches every
# scan flop and clock gate of the station.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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

# link interface
set link_inputs [get_ports -filter "direction == input" link*]
set link_outputs [get_ports -filter "direction == output" link*]
set_input_delay {*}$clk_outside -max 350 $link_inputs
set_input_delay {*}$clk_outside -min 0 $link_inputs
set_output_delay {*}$clk_outside -max 350 $link_outputs
set_output_delay {*}$clk_outside -min 0 $link_outputs

# fabric lanes
set fabric_inputs [get_ports -filter "direction == input" fab*]
set fabric_outputs [get_ports -filter "direction == output" fab*]
set_input_delay {*}$clk_outside -max 550 $fabric_inputs
set_input_delay {*}$clk_outside -min 0 $fabric_inputs
set_output_delay {*}$clk_outside -max 550 $fabric_outputs
set_output_delay {*}$clk_outside -min 0 $fabric_outputs

# axi slave and interrupt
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
# two-stage synchronizers. Their delay is bounded to one clk period, and removal is not checked
# because release is taken up by the synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# The flow's constraint check wants an input delay on every input, so the resets arrive at the
# clock edge there. The maximum delay above still bounds them, as in sign-off.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay -clock clk 0 [get_ports {rst_n axi_rst_n}]
}

# scan ports
# The tester drives and samples the chains only while both clocks run at the 10 ns shift period, so
# the scan ports keep the shift budget of half that period and their setup checks move to the edge
# 10 ns after launch. They stay timed rather than false, because the partitions' scan pins would
# otherwise be unconstrained endpoints in this mode.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$clk_outside -max 5000 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max 5000 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs
set_multicycle_path -setup -end 10 -from $scan_inputs -to [get_clocks clk]
set_multicycle_path -hold -end 9 -from $scan_inputs -to [get_clocks clk]
# The flow stitches the axi_clk chain after synthesis, so no scan input reaches axi_clk before it.
if {[llength [get_cells -hierarchical -filter "ref_name =~ SDF*"]] > 0} {
  set_multicycle_path -setup -end 5 -from $scan_inputs -to [get_clocks axi_clk]
  set_multicycle_path -hold -end 4 -from $scan_inputs -to [get_clocks axi_clk]
}
set_multicycle_path -setup -end 10 -to $scan_outputs
set_multicycle_path -hold -end 9 -to $scan_outputs

# scan enable in the flow
# The flow leaves scan_en free, so that the shift paths through the scan inputs get hold repair, and
# times it as the tester drives it. The enable changes only while both clocks run at the 10 ns shift
# period, and sign-off holds it constant in each mode, so its setup check moves to the capture edge
# 10 ns later and its hold check stays at the launching edge. The tester gives it half the shift
# period, as it gives the scan inputs.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$clk_outside -max 5000 [get_ports scan_en]
    set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
    set_multicycle_path -setup -end 10 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold -end 9 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks axi_clk]
    set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks axi_clk]
}
