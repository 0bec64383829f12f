LEVEL = hamden_psw
# clock trim after detailed routing, set ahead of the stages that it joins
CLOCK_TRIM_EXTRACT_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trim/extract.tcl
CLOCK_TRIM_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trim/clock_trim.tcl
CLOCK_TRIM_ROUTE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/trim/trim_route.tcl
include $(dir $(lastword $(MAKEFILE_LIST)))../flow.mk

PARTITIONS = psw_port psw_switch
PARTITION_WORK ?= $(abspath $(BUILD))/flow
ABSTRACT_DIR = $(FLOW_WORK)/abstract
ABSTRACTS = $(foreach partition,$(PARTITIONS),$(addprefix $(ABSTRACT_DIR)/$(partition),.lef _slow.lib _fast.lib _typ.lib))

.PHONY: abstracts early_netlist

abstracts: $(ABSTRACTS)

# early netlist
# The early check reads a synthesis of the top in which the partitions are black boxes with the ports
# of their RTL, so CI needs no partition layout for it.
EARLY_WORK = $(abspath $(BUILD))/flow/hamden_psw_early
EARLY_NETLIST = $(EARLY_WORK)/results/asap7/hamden_psw/base/1_2_yosys.v

early_netlist: $(EARLY_NETLIST)

$(EARLY_NETLIST): $(FLOW_SYNTH_INPUTS)
	rm -f $(@D)/1_*
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/hamden_psw/config.mk \
	  PROJECT_ROOT=$(PROJECT_ROOT) \
	  WORK_HOME=$(EARLY_WORK) \
	  NUM_CORES=4 \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  PARTITION_VIEWS= \
	  $@

# ECO revision
# The top's repair holds its nets across the partitions and legalizes off them, as its own placement
# repair does (resize_pre.tcl, channels.tcl).
# Its scan ports' delays cannot be set a second time in one session, so it has no shift-mode pass.
ECO_PRE_REPAIR_TCL = $(PROJECT_ROOT)/flow/hamden_psw/resize_pre.tcl
ECO_SHIFT_PASS = 0
# Its hold repair takes the HB delay cells, as its tree stage does (cts_post.tcl).
ECO_HOLD_CELLS = */HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*
# Its hold repair aims 5 ps over the tighter uncertainty instead of the flow's 10 ps, since it works on
# the sign-off's extraction: the port's routed ECO revision kept 4.8 of the 10 ps that its repair
# left. At 10 ps the repair of the ninth pass's top added 1,141 delay cells and changed 3.54% of its
# instances, at 5 ps 2.56%.
ECO_HOLD_MARGIN = 5

# The top's ECO revision is repaired, timed and merged on the partitions' ECO revisions, whose views
# and GDS are copied to a folder of their own.
ECO_ABSTRACT_DIR = $(FLOW_WORK)/abstract_eco
ECO_ABSTRACTS = $(foreach partition,$(PARTITIONS),$(addprefix $(ECO_ABSTRACT_DIR)/$(partition),.lef _slow.lib _fast.lib _typ.lib .gds))
ECO_FLOW_ARGS = ABSTRACT_DIR=$(ECO_ABSTRACT_DIR) ADDITIONAL_GDS='$(foreach partition,$(PARTITIONS),$(ECO_ABSTRACT_DIR)/$(partition).gds)'
$(FLOW_STAMPS)/eco_repair.done: $(ECO_ABSTRACTS)

$(PARTITION_WORK)/%/stamps/eco_views.done:
	$(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk eco eco_views LEVEL=$* BUILD=$(BUILD)

$(ECO_ABSTRACT_DIR)/%.lef $(ECO_ABSTRACT_DIR)/%_slow.lib $(ECO_ABSTRACT_DIR)/%_fast.lib $(ECO_ABSTRACT_DIR)/%_typ.lib $(ECO_ABSTRACT_DIR)/%.gds: $(PARTITION_WORK)/%/stamps/eco_views.done
	mkdir -p $(ECO_ABSTRACT_DIR)
	for view in .lef _slow.lib _fast.lib _typ.lib; do \
	  cp $(PARTITION_WORK)/$*/results/asap7/$*/eco/views/$*$$view $(ECO_ABSTRACT_DIR)/ || exit 1; \
	done
	cp $(PARTITION_WORK)/$*/results/asap7/$*/eco/6_final.gds $(ECO_ABSTRACT_DIR)/$*.gds

# The top is synthesized and floorplanned against the partitions' abstracts.
$(FLOW_STAMPS)/synth.done: $(ABSTRACTS)

# The top's GDS is merged with the partitions' own, which lie beside their abstracts.
PARTITION_GDS = $(foreach partition,$(PARTITIONS),$(ABSTRACT_DIR)/$(partition).gds)
export ADDITIONAL_GDS = $(PARTITION_GDS)
$(FLOW_STAMPS)/final.done: $(PARTITION_GDS)

$(ABSTRACT_DIR)/%.gds: $(PARTITION_WORK)/%/stamps/final.done
	mkdir -p $(ABSTRACT_DIR)
	cp $(PARTITION_WORK)/$*/results/asap7/$*/base/6_final.gds $@

# The top is built on the partitions' hand-off views. While the partitions are still being closed,
# ABSTRACT_SOURCE=4_cts writes abstracts of their clock tree databases instead, whose clock pins
# already carry their insertion delay. A partition is built here only when it has no such database yet.
ABSTRACT_SOURCE ?= views

ifeq ($(ABSTRACT_SOURCE),views)

$(PARTITION_WORK)/%/stamps/views.done:
	$(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk views LEVEL=$* BUILD=$(BUILD)

$(ABSTRACT_DIR)/%.lef $(ABSTRACT_DIR)/%_slow.lib $(ABSTRACT_DIR)/%_fast.lib $(ABSTRACT_DIR)/%_typ.lib: $(PARTITION_WORK)/%/stamps/views.done
	mkdir -p $(ABSTRACT_DIR)
	for view in .lef _slow.lib _fast.lib _typ.lib; do \
	  cp $(PARTITION_WORK)/$*/results/asap7/$*/base/views/$*$$view $(ABSTRACT_DIR)/ || exit 1; \
	done

else

$(PARTITION_WORK)/%/stamps/cts.done:
	$(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk cts LEVEL=$* BUILD=$(BUILD)

# abstracts from the partitions, one corner per session
# Logs go to the abstract folder, so the partition's own folders are only read. The partitions'
# flow has no typical corner, so its library list is given here. The top's flow uses the slow and
# fast views, and sign-off takes the typical one as well.
$(ABSTRACT_DIR)/%.lef $(ABSTRACT_DIR)/%_slow.lib $(ABSTRACT_DIR)/%_fast.lib $(ABSTRACT_DIR)/%_typ.lib: $(PARTITION_WORK)/%/stamps/cts.done
	mkdir -p $(ABSTRACT_DIR)/$*
	for corner in slow fast typ; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$*/config.mk \
	    PROJECT_ROOT=$(PROJECT_ROOT) \
	    WORK_HOME=$(PARTITION_WORK)/$* \
	    LOG_DIR=$(ABSTRACT_DIR)/$* REPORTS_DIR=$(ABSTRACT_DIR)/$* OBJECTS_DIR=$(ABSTRACT_DIR)/$* \
	    NUM_CORES=4 \
	    CORNERS=$$corner \
	    TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    ABSTRACT_DIR=$(ABSTRACT_DIR) \
	    ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/hamden_psw/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner \
	    run || exit 1; \
	done

endif

# global-route probe
# make -f flow/hamden_psw/top.mk grt_probe [PROBE_STAGE=3_place] [PROBE_TAG=NAME] [PROBE_TCL=FILE]
# routes a copy of a placed database with the top's settings (scripts/grt_probe.tcl) and counts the
# outbound lanes that leave the straight way (scripts/lane_routes.py). It writes only probe_* files.
PROBE_STAGE ?= 3_place
PROBE_TAG ?= probe
PROBE_TCL ?=
.PHONY: grt_probe
grt_probe:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/grt_probe.tcl RUN_LOG_NAME_STEM=probe_$(PROBE_TAG) \
	  PROBE_STAGE=$(PROBE_STAGE) PROBE_TAG=$(PROBE_TAG) PROBE_TCL=$(PROBE_TCL)
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/lane_routes.py $(FLOW_RESULTS)/probe_$(PROBE_TAG).guide \
	  $(FLOW_RESULTS)/probe_$(PROBE_TAG).lanes
