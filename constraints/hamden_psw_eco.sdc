# units: ps and fF

source [file join [file dirname [info script]] hamden_psw.sdc]

# clocks
set_clock_uncertainty -hold 10 [all_clocks]

# limits
set_max_transition 120 [current_design]
