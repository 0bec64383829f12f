LEVEL = hamden_psw
include $(dir $(lastword $(MAKEFILE_LIST)))../flow.mk

PARTITIONS = psw_port psw_switch
PARTITION_WORK ?= $(abspath $(BUILD))/flow
ABSTRACT_DIR = $(FLOW_WORK)/abstract
ABSTRACTS = $(foreach partition,$(PARTITIONS),$(addprefix $(ABSTRACT_DIR)/$(partition),.lef _slow.lib _fast.lib _typ.lib))

.PHONY: abstracts

abstracts: $(ABSTRACTS)

# The top is synthesized and floorplanned against the partitions' abstracts.
$(FLOW_STAMPS)/synth.done: $(ABSTRACTS)

# A partition is built here only when it has no placed database yet.
$(PARTITION_WORK)/%/stamps/detail_place.done:
	$(MAKE) -f $(PROJECT_ROOT)/flow/flow.mk detail_place LEVEL=$* BUILD=$(BUILD)

# abstracts from the placed partitions, one corner per session
# Logs go to the abstract folder, so the partition's own folders are only read. The partitions'
# flow has no typical corner, so its library list is given here. The top's flow uses the slow and
# fast views, and sign-off takes the typical one as well.
$(ABSTRACT_DIR)/%.lef $(ABSTRACT_DIR)/%_slow.lib $(ABSTRACT_DIR)/%_fast.lib $(ABSTRACT_DIR)/%_typ.lib: $(PARTITION_WORK)/%/stamps/detail_place.done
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
	    RUN_SCRIPT=$(PROJECT_ROOT)/flow/hamden_psw/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner \
	    run || exit 1; \
	done
