# floorplan
# The core is 113.184 x 226.53 um (2096 sites by 839 rows), derived from the first synthesis in the
# run records.
export DIE_AREA = 0 0 115.344 228.69
export CORE_AREA = 1.08 1.08 114.264 227.61
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/check_constraints.tcl

# macros
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/psw_port/macros.tcl
export PORT_NORTH_BAND = 40.5

# pins
export IO_CONSTRAINTS = $(PROJECT_ROOT)/flow/psw_port/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M3 M5

# power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/common/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/common/check_supply.tcl
