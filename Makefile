SHELL := /bin/bash
BUILD ?= build
LEVELS := psw_port psw_switch hamden_psw
FLOW := $(MAKE) -j1 --no-print-directory -f flow/flow.mk BUILD=$(BUILD)
results = $(BUILD)/flow/$(1)/results/asap7/$(1)/base

.PHONY: test limits unit function flow-ci early floorplan floorplan-cases model clean

# what CI runs on every landing
test: limits unit function flow-ci early floorplan floorplan-cases

limits:
	for level in $(LEVELS); do signoff validate signoff/$$level.limits.toml || exit 1; done

unit:
	for script in tests/unit/run_*.sh; do \
	  bash $$script $(BUILD)/unit || exit 1; \
	done

# testbench and design checks of every level
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/$$level.function || exit 1; \
	done

# the port partition through global placement, the switch through synthesis
flow-ci:
	$(FLOW) place LEVEL=psw_port
	$(FLOW) synth LEVEL=psw_switch

early: flow-ci
	signoff run signoff/psw_port.toml --early $(call results,psw_port)/3_3_place_gp.odb --out $(BUILD)/signoff/psw_port.early
	signoff run signoff/psw_switch.toml --early $(call results,psw_switch)/1_2_yosys.v --out $(BUILD)/signoff/psw_switch.early

floorplan: flow-ci
	LEVEL=psw_port ODB=$(call results,psw_port)/3_3_place_gp.odb CONFIG=flow/psw_port/config.mk PENDING=signoff/pending \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# each case must make the floorplan check fail
floorplan-cases: flow-ci
	for case in tests/cases/floorplan_*.tcl; do \
	  if LEVEL=psw_port ODB=$(call results,psw_port)/3_3_place_gp.odb CONFIG=flow/psw_port/config.mk PENDING=signoff/pending PERTURB=$$case \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/$$(basename $$case .tcl).log 2>&1; then \
	    echo "$$case: the floorplan check passed a bad floorplan"; exit 1; \
	  fi; \
	  echo "$$case: failed as it must"; \
	done

model:
	bash model/murphi/run.sh $(BUILD)/model

clean:
	rm -rf $(BUILD)/*
