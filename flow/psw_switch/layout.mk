# floorplan
# The core is 285.606 x 190.35 um (5289 sites by 705 rows), derived from the first synthesis in the
# run records.
export DIE_AREA = 0 0 287.766 192.51
export CORE_AREA = 1.08 1.08 286.686 191.43
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/check_constraints.tcl

# macros and keep-out
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/psw_switch/macros.tcl
export SWITCH_PIN_CHANNEL = 15
export SWITCH_KEEPOUT = 182 30 20

# pins
# Region constraints read back from the database land on the wrong edge, so they are set in the
# pin placement session itself.
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/psw_switch/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/common/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/common/check_supply.tcl
