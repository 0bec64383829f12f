# units: ps and fF

source [file join [file dirname [info script]] hamden_psw_shift.sdc]

# clocks
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 30 -from [get_clocks axi_clk] -to [get_clocks clk]

# limits
set_max_transition 120 [current_design]
