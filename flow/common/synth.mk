# The stock adder map (FAx1, HAxp5) and the generic ABC pass leave the 1 ns paths long at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
