# units: ps and fF

source [file join [file dirname [info script]] psw_switch_shift.sdc]

# clock
set_clock_uncertainty -hold 10 [get_clocks clk]

# limits
set_max_transition 120 [current_design]
