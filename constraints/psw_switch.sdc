# units: ps and fF

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# derates and limits
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 160 [current_design]

# The SRAM models exist at the typical corner only, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
# A top repeater sits within 60 um of every output, about 10 fF of M5 wire and pin.
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

proc ports_except {ports excluded} {
  set names [lmap port $excluded {get_full_name $port}]
  return [lmap port $ports {expr {[get_full_name $port] in $names ? [continue] : $port}}]
}
set outside [at_mean_arrival clk]

# Minimum delays are zero, so hold at every pin is met inside the partition without credit for
# the far end's clock-to-output or the top's wire.

# word enables
set enable_outputs [get_ports p*_word_en]
set_output_delay {*}$outside -max 650 $enable_outputs
set_output_delay {*}$outside -min 0 $enable_outputs

# registered crossings
# Every other pin is a registered crossing, so a pin added to the RTL gets that budget until it is named above.
set crossing_inputs [all_inputs -no_clocks]
set crossing_outputs [ports_except [all_outputs] $enable_outputs]
set_input_delay {*}$outside -max 600 $crossing_inputs
set_input_delay {*}$outside -min 0 $crossing_inputs
set_output_delay {*}$outside -max 700 $crossing_outputs
set_output_delay {*}$outside -min 0 $crossing_outputs
