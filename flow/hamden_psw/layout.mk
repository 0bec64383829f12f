# floorplan
# The die follows the partitions' abstracts: the ports in a row on a 1.728 um grid with channels of at
# most 10 um, the switch on a 2.16 um grid at most 10 um above them, 8 um strips on the south, west
# and east, and a 16 um band north of the switch for the fabric pipeline, rounded up to whole sites
# and rows. partitions.tcl stops the floorplan if the result does not fit.
outline = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(ABSTRACT_DIR)/$(1).lef 2>/dev/null)
DIE_SIZE := $(shell echo $(call outline,psw_port) $(call outline,psw_switch) | awk '{ \
  pitch = int(($$1 + 10) / 1.728 + 1e-6) * 1.728; \
  width = 8.64 + 3 * pitch + $$1 + 8; \
  switch_y = int((8.64 + $$2 + 10) / 2.16 + 1e-6) * 2.16; \
  height = switch_y + $$4 + 16; \
  printf "%.3f %.3f", (int(width / 0.054 - 1e-6) + 1) * 0.054, (int(height / 0.27 - 1e-6) + 1) * 0.27 }')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 1.08 1.08 $(shell echo $(DIE_SIZE) | awk '{printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08}')
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/hamden_psw/partitions.tcl
export MACRO_ROWS_HALO_X = 1.08
# The rows stop one row short of the power grid's halo (1.08 um, pdn.tcl) above and below each
# partition. pdngen starts its M5 straps past the halo, and with the rows on the halo's edge the VSS
# rail nearest each partition had no strap over up to 280 um (pdn_post.tcl checks every rail).
export MACRO_ROWS_HALO_Y = 1.35
export PDN_TCL = $(PROJECT_ROOT)/flow/hamden_psw/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/hamden_psw/pdn_post.tcl

# scan
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/hamden_psw/scan_stitch.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/hamden_psw/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.40
# Timing-driven placement keeps the buffers of its own repair, which it strings over the switch on
# the lanes of ports 1 and 2 before channels.tcl can hold those nets. The top's paths are register to
# register or to its pins, so placement is driven by wire length alone.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/hamden_psw/place_post.tcl
# Nets across the switch are held from placement repair, and cells that repair or the tree builder
# leave over a partition are moved to its edge before each legalization (channels.tcl).
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/hamden_psw/resize_pre.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/hamden_psw/resize_post.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/hamden_psw/channels.tcl

# clock tree and repair
# The partitions' clock pins stay on the clk tree, which allows for their insertion delay from the
# views, so the partitions' SRAM hook is not used here.
include $(PROJECT_ROOT)/flow/common/backend.mk
# The partitions are obstructions a hundred um across, so the top keeps the tree builder's
# obstruction-aware mode and its stock arguments.
export CTS_ARGS =
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/hamden_psw/channels.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/hamden_psw/cts_post.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/hamden_psw/route_pre.tcl
# The stock global router assigned the outbound lanes of ports 1 and 2 to M3 over the switch, where
# the switch's abstract blocks it, and left M7 at 0.2% of its capacity (127,000 overflows on M3 and
# 43,000 on M5, with region adjustments and blockages on M2 to M6 alike). CUGR routes them on M7.
# Its remaining overflow is left to the detailed router, which is stopped at its twentieth pass.
# CUGR leaves some nets' routes incomplete, which stops the repair after global routing (RSZ-0074),
# so the top skips it and the partitions' hold step there.
export GLOBAL_ROUTE_ARGS = -use_cugr -allow_congestion -verbose
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/hamden_psw/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/hamden_psw/grt_post.tcl
export DETAILED_ROUTE_END_ITERATION = 20
