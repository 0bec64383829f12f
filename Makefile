SHELL := /bin/bash
BUILD ?= build
LEVELS := psw_port psw_switch hamden_psw
FLOW := $(MAKE) -j1 --no-print-directory -f flow/flow.mk BUILD=$(BUILD)
results = $(BUILD)/flow/$(1)/results/asap7/$(1)/base

.PHONY: power-sources test limits unit function flow-ci early floorplan floorplan-cases model clean signoff \
	checks checks-ci checks-cases scan-shift four-state flat-sta targets top-ir

# what CI runs on every landing
test: limits unit function flow-ci early floorplan floorplan-cases checks-ci

limits:
	for level in $(LEVELS); do signoff validate signoff/$$level.limits.toml || exit 1; done

unit:
	for script in tests/unit/run_*.sh; do \
	  bash $$script $(BUILD)/unit || exit 1; \
	done

# testbench and design checks of every level
function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$$level.function || exit 1; \
	done

# the port partition through global placement, the switch through synthesis
flow-ci:
	$(FLOW) place LEVEL=psw_port
	$(FLOW) synth LEVEL=psw_switch

early: flow-ci
	signoff run signoff/psw_port.toml --early $(call results,psw_port)/3_3_place_gp.odb --out $(BUILD)/signoff/psw_port.early
	signoff run signoff/psw_switch.toml --early $(call results,psw_switch)/1_2_yosys.v --out $(BUILD)/signoff/psw_switch.early
	$(MAKE) -j1 --no-print-directory -f flow/hamden_psw/top.mk early_netlist BUILD=$(BUILD)
	signoff run signoff/hamden_psw.toml --early $(BUILD)/flow/hamden_psw_early/results/asap7/hamden_psw/base/1_2_yosys.v --out $(BUILD)/signoff/hamden_psw.early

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

# every level from a clean checkout to GDS, then sign-off, the ECO revisions and the project's own checks
# It takes hours and runs outside CI. Each level is signed off as soon as it is built, and a level that
# fails to build or to sign off does not stop the others; the top needs both partitions' views, and
# its ECO revision the partitions' ECO views. The ECO revisions repair on the parasitics of the base's
# sign-off.
ECO_LEVELS := psw_port psw_switch
signoff:
	status=0; \
	for level in $(ECO_LEVELS); do \
	  $(FLOW) final views final_picture LEVEL=$$level || { status=1; continue; }; \
	  signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level || status=1; \
	  $(FLOW) eco eco_views LEVEL=$$level || { status=1; continue; }; \
	  signoff run signoff/$${level}_eco.toml --out $(BUILD)/signoff/$${level}_eco || status=1; \
	done; \
	if $(MAKE) -j1 --no-print-directory -f flow/hamden_psw/top.mk final final_picture BUILD=$(BUILD); then \
	  signoff run signoff/hamden_psw.toml --out $(BUILD)/signoff/hamden_psw || status=1; \
	  $(MAKE) -j1 --no-print-directory -f flow/hamden_psw/top.mk eco BUILD=$(BUILD) && \
	    signoff run signoff/hamden_psw_eco.toml --out $(BUILD)/signoff/hamden_psw_eco || status=1; \
	else \
	  status=1; \
	fi; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# the project's own checks
CHECKS = $(BUILD)/checks
CHECK_ENV = BUILD=$(BUILD) PENDING=signoff/pending
# A case is judged without the pending list, so that a listed miss cannot hide its failure.
CASE_ENV = BUILD=$(BUILD) PENDING=/dev/null

# A case passes only when its check fails on a measured item, not on a missing input or a crash.
expect_failure = if $(2) > $(3) 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi; \
	if grep -qE "^FAIL  \S+/(input|run)  " $(3) || ! grep -qE "^FAIL  " $(3); then \
	  echo "$(1): the check could not run, see $(3)"; exit 1; fi; \
	echo "$(1): failed as it must"

# the project's own checks on every level's final views, of the base and then of the ECO revision
# VARIANT=eco makes the scripts read the ECO revision of every level (scripts/common.tcl).
VARIANT ?= base
export VARIANT
checks:
	status=0; \
	$(MAKE) --no-print-directory -k scan-shift four-state flat-sta targets top-ir checks-cases || status=1; \
	$(MAKE) --no-print-directory -k scan-shift four-state flat-sta targets top-ir VARIANT=eco CHECKS=$(BUILD)/checks_eco || status=1; \
	exit $$status

scan-shift:
	for level in $(LEVELS); do \
	  LEVEL=$$level $(CHECK_ENV) RESULTS=$(CHECKS)/$$level/scan_shift.txt tclsh scripts/scan_shift.tcl || exit 1; \
	done

four-state:
	for level in $(LEVELS); do \
	  for source in rtl netlist; do \
	    LEVEL=$$level SOURCE=$$source $(CHECK_ENV) RESULTS=$(CHECKS)/$$level/four_state_$$source.txt \
	      tclsh scripts/four_state.tcl || exit 1; \
	  done; \
	done

# one mode and corner a session
flat-sta:
	mkdir -p $(CHECKS)/hamden_psw
	for mode in func shift; do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner $(CHECK_ENV) RESULTS=$(CHECKS)/hamden_psw/flat_sta_$${mode}_$$corner.txt \
	      sta -no_init -no_splash -threads 4 -exit scripts/flat_sta.tcl > $(CHECKS)/hamden_psw/flat_sta_$${mode}_$$corner.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|UNLISTED|FLAT)" $(CHECKS)/hamden_psw/flat_sta_$${mode}_$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	  done; \
	done

# utilization of the final databases comes from the floorplan check
# A level that fails does not stop the others.
targets:
	status=0; \
	for level in $(LEVELS); do \
	  LEVEL=$$level $(CHECK_ENV) RESULTS=$(CHECKS)/$$level/targets.txt \
	    openroad -no_init -no_splash -threads 4 -exit scripts/targets.tcl || status=1; \
	done; \
	for level in psw_port psw_switch; do \
	  LEVEL=$$level ODB=$(BUILD)/flow/$$level/results/asap7/$$level/$(VARIANT)/6_final.odb CONFIG=flow/$$level/config.mk \
	    PENDING=signoff/pending openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

# the top's IR drop with each partition's current at its pins, on the top's sign-off power
top-ir:
	$(CHECK_ENV) RESULTS=$(CHECKS)/hamden_psw/top_ir.txt openroad -no_init -no_splash -threads 4 -exit scripts/top_ir.tcl

# the four-state runs on the RTL and the targets on the placed port, with their failing cases
checks-ci: flow-ci
	mkdir -p $(CHECKS)/cases
	for level in $(LEVELS); do \
	  LEVEL=$$level SOURCE=rtl $(CHECK_ENV) RESULTS=$(CHECKS)/$$level/four_state_rtl.txt tclsh scripts/four_state.tcl || exit 1; \
	done
	LEVEL=psw_port ODB=$(call results,psw_port)/3_3_place_gp.odb $(CHECK_ENV) RESULTS=$(CHECKS)/psw_port/targets_place.txt \
	  openroad -no_init -no_splash -exit scripts/targets.tcl
	for case in tests/cases/four_state_*.v; do \
	  $(call expect_failure,$$case,LEVEL=psw_port SOURCE=rtl CASE=$$case WORK=$(CHECKS)/cases/$$(basename $$case .v) $(CASE_ENV) \
	    tclsh scripts/four_state.tcl,$(CHECKS)/cases/$$(basename $$case .v).log); \
	done
	for case in tests/cases/targets_slvt.tcl tests/cases/targets_hold_buffers.tcl; do \
	  $(call expect_failure,$$case,LEVEL=psw_port ODB=$(call results,psw_port)/3_3_place_gp.odb CASE=$$case $(CASE_ENV) \
	    openroad -no_init -no_splash -exit scripts/targets.tcl,$(CHECKS)/cases/$$(basename $$case .tcl).log); \
	done

# cases on the final views
checks-cases:
	mkdir -p $(CHECKS)/cases
	for case in tests/cases/scan_shift_*.tcl; do \
	  $(call expect_failure,$$case,LEVEL=psw_port CASE=$$case WORK=$(CHECKS)/cases/$$(basename $$case .tcl) $(CASE_ENV) \
	    tclsh scripts/scan_shift.tcl,$(CHECKS)/cases/$$(basename $$case .tcl).log); \
	done
	$(call expect_failure,tests/cases/targets_channel.tcl,LEVEL=hamden_psw CASE=tests/cases/targets_channel.tcl $(CASE_ENV) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/targets.tcl,$(CHECKS)/cases/targets_channel.log)
	$(call expect_failure,tests/cases/top_ir_switch_power.tcl,CASE=tests/cases/top_ir_switch_power.tcl \
	  WORK=$(CHECKS)/cases/top_ir $(CASE_ENV) openroad -no_init -no_splash -threads 4 -exit scripts/top_ir.tcl, \
	  $(CHECKS)/cases/top_ir_switch_power.log)
	$(call expect_failure,tests/cases/flat_sta_hold_uncertainty.tcl,MODE=func CORNER=fast \
	  CASE=tests/cases/flat_sta_hold_uncertainty.tcl WORK=$(CHECKS)/cases $(CASE_ENV) \
	  sta -no_init -no_splash -threads 4 -exit scripts/flat_sta.tcl,$(CHECKS)/cases/flat_sta_hold_uncertainty.log)

model:
	bash model/murphi/run.sh $(BUILD)/model

# feed points of the top's grid for the IR-drop check, from the top's floorplan (committed)
power-sources:
	$(MAKE) -j1 --no-print-directory -f flow/hamden_psw/top.mk floorplan BUILD=$(BUILD)
	ODB=$(call results,hamden_psw)/2_floorplan.odb OUTPUT=signoff/hamden_psw.sources.toml \
	  openroad -no_init -no_splash -exit flow/hamden_psw/power_sources.tcl

clean:
	rm -rf $(BUILD)/*
