# units: ps and fF

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# shift mode
# scan_en is held high in this mode, so every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# derates and limits
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 160 [current_design]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports -filter "direction == output" link_*]
# The outbound lane runs about 170 um of M7 to the fabric pipeline with no repeater, since the top
# keeps buffers off the switch: 25 fF at the platform's M7 estimate with the flop's pin, and 30 here.
set_load 30 [get_ports -filter "direction == output" fab_out_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
# The tester's chains pass through the top's scan ports, so each side gets half the 10 ns period.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# functional ports
# They keep their functional budgets, which are loose at 10 ns, so that every port stays constrained.
set functional_inputs [lmap port [all_inputs -no_clocks] {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}]
set functional_outputs [lmap port [all_outputs] {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}]
set_input_delay {*}$outside -max 600 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 700 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
