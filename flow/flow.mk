FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
BUILD ?= build
LEVEL ?= psw_port

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK = $(abspath $(BUILD))/flow/$(LEVEL)
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(LEVEL)/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/$(LEVEL)/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/$(LEVEL)/base

# The platform sets DONT_USE_CELLS itself, so only the command line overrides it. DFFHQx4 has no
# scan twin, so it stays out until scan swaps the flops to SDFH.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# stage inputs
FLOW_SYNTH_INPUTS = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v)) \
	$(PROJECT_ROOT)/constraints/$(LEVEL).sdc \
	$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
	$(sort $(wildcard $(PROJECT_ROOT)/flow/common/*.mk))
FLOW_LAYOUT_INPUTS = $(PROJECT_ROOT)/flow/$(LEVEL)/layout.mk \
	$(filter-out %/report.tcl %/picture.tcl, \
		$(sort $(wildcard $(PROJECT_ROOT)/flow/$(LEVEL)/*.tcl $(PROJECT_ROOT)/flow/common/*.tcl)))

.PHONY: synth floorplan place detail_place place_report place_picture flow_clean flow_force

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
detail_place: $(FLOW_STAMPS)/detail_place.done

# A stamp is rewritten only when the content of its inputs changes, so make redoes a stage on an
# edit and not on a touch or a fresh checkout.
$(FLOW_STAMPS)/synth.sha: flow_force
	@mkdir -p $(@D)
	@cd $(PROJECT_ROOT) && (echo "$(FLOW_HOME) $(FLOW_DONT_USE)"; sha256sum $(FLOW_SYNTH_INPUTS)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/layout.sha: flow_force
	@mkdir -p $(@D)
	@cd $(PROJECT_ROOT) && sha256sum $(FLOW_LAYOUT_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sha
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt
	$(ORFS) synth
	@test -s $(FLOW_LOGS)/1_synth.log
	@! grep -E "WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(FLOW_LOGS)/1_synth.log || \
		{ echo "constraints name objects that do not exist"; exit 1; }
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/synth.done $(FLOW_STAMPS)/layout.sha
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(FLOW_STAMPS)/detail_place.done: $(FLOW_STAMPS)/place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

flow_clean:
	rm -rf $(FLOW_WORK)

flow_force:

# timing report of one stage, for example REPORT_STAGE=3_3_place_gp
REPORT_STAGE ?= 3_3_place_gp

place_report:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report REPORT_STAGE=$(REPORT_STAGE)

place_picture:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_picture REPORT_STAGE=$(REPORT_STAGE)
	$(PYTHON_EXE) $(PROJECT_ROOT)/flow/common/picture.py $(FLOW_REPORTS)/$(REPORT_STAGE)_shapes.txt $(FLOW_REPORTS)/$(REPORT_STAGE).png
