# floorplan
# The die is derived from the partitions' outlines in the run records. partitions.tcl stops the
# floorplan if the outlines no longer fit it.
export DIE_AREA = 0 0 505.278 446.85
export CORE_AREA = 1.08 1.08 504.198 445.77
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/hamden_psw/partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_ROOT)/flow/hamden_psw/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/common/check_supply.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/hamden_psw/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.40
