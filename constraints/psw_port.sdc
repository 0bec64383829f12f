# units: ps and fF

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# functional mode
# Sign-off holds scan_en low in this mode, so every scan flop and clock gate takes its functional
# input. The flow leaves it free, so that repair buffers the enable and the shift paths through
# the scan inputs get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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
# A top repeater sits within 60 um of every output but the links and lanes, about 10 fF of M5 wire and pin.
set_load 10 [all_outputs]
set_load 5 [get_ports -filter "direction == output" link_*]
# The outbound lane runs about 170 um of M7 to the fabric pipeline with no repeater, since the top
# keeps buffers off the switch: 25 fF at the platform's M7 estimate with the flop's pin, and 30 here.
set_load 30 [get_ports -filter "direction == output" fab_out_*]

source /opt/signoff/sdc.tcl
proc ports_except {ports excluded} {
  set names [lmap port $excluded {get_full_name $port}]
  return [lmap port $ports {expr {[get_full_name $port] in $names ? [continue] : $port}}]
}
set outside [at_mean_arrival clk]

# Minimum delays are zero, so hold at every pin is met inside the partition without credit for
# the far end's clock-to-output or the top's wire.

# link interface
# The top's link budget is 350 ps. Its pin strip adds a BUFx4 at the slow corner with OCV (51 ps into
# the 5 fF pin load) and about 10 um of wire (3 ps), so 60 ps more is given to the top here.
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$outside -max 410 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 410 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# counter events
# Every event pin feeds the top's counter event register through one gate, so the top needs about
# 150 ps after its 250 ps of wire, and the partition keeps the rest of the cycle.
set event_outputs [get_ports evt_*]
set_output_delay {*}$outside -max 450 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# registered crossings
# Every other pin is a registered crossing, so a pin added to the RTL gets that budget until it is named above.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set crossing_inputs [ports_except [all_inputs -no_clocks] [concat $link_inputs $scan_inputs [get_ports scan_en]]]
set crossing_outputs [ports_except [all_outputs] [concat $link_outputs $event_outputs $scan_outputs]]
set_input_delay {*}$outside -max 600 $crossing_inputs
set_input_delay {*}$outside -min 0 $crossing_inputs
set_output_delay {*}$outside -max 700 $crossing_outputs
set_output_delay {*}$outside -min 0 $crossing_outputs

# scan ports
# The top wires them to its own scan ports, which the tester drives and samples only while the clock
# runs at the 10 ns shift period. They keep the top's shift budget of half that period, with their
# setup checks at the tenth edge after launch, in this mode as in shift mode.
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
# The flow stitches the chains after synthesis, so in the synthesized netlist that sign-off's early
# check reads the scan ports reach no register.
if {![info exists ::env(SIGNOFF_MODE)] || [llength [get_cells -hierarchical -filter "ref_name =~ SDF*"]] > 0} {
  set_multicycle_path -setup -end 10 -from $scan_inputs
  set_multicycle_path -hold -end 9 -from $scan_inputs
  set_multicycle_path -setup -end 10 -to $scan_outputs
  set_multicycle_path -hold -end 9 -to $scan_outputs
}

# scan enable in the flow
# The enable changes only while the clock runs at the 10 ns shift period, so the flow checks its
# setup at the tenth clk edge and its hold at the launching edge, with half the shift period for
# the tester. Sign-off holds it constant in each mode and does not time it.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$outside -max 5000 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
