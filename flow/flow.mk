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

# Thread count per level, pinned, since a run repeats exactly only at a fixed count. The switch,
# the longest of the levels, takes eight; its detailed route needs about 30 GB, so no other detailed
# route may run beside it on a 48 GB machine.
FLOW_THREADS = $(if $(filter psw_switch,$(LEVEL)),8,4)

# The top's detailed route spends three hours on four threads, with 13 to 17 GB, so every level's
# detailed route takes twelve. The switch's took 1 h 55 min on eight threads with 31.6 GB, so it
# routes alone on the machine.
ROUTE_THREADS = 12

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
	PROJECT_ROOT=$(PROJECT_ROOT) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# stage inputs
# Synthesis reads every RTL file, but a level's netlist depends only on the files of its own design
# (designs/LEVEL.json), so only those are hashed and an edit to another level's RTL leaves it alone.
FLOW_RTL := $(shell cd $(PROJECT_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("designs/$(LEVEL).json"))["files"]))')
$(if $(FLOW_RTL),,$(error designs/$(LEVEL).json names no RTL files))
FLOW_SYNTH_INPUTS = $(addprefix $(PROJECT_ROOT)/,$(FLOW_RTL)) \
	$(PROJECT_ROOT)/constraints/$(LEVEL).sdc \
	$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
	$(addprefix $(PROJECT_ROOT)/flow/common/, corners.mk synth.mk)
FLOW_LAYOUT_INPUTS = $(PROJECT_ROOT)/flow/$(LEVEL)/layout.mk \
	$(sort $(wildcard $(PROJECT_ROOT)/flow/$(LEVEL)/*.tcl)) \
	$(addprefix $(PROJECT_ROOT)/flow/common/, \
		check_constraints.tcl check_supply.tcl macros.tcl pdn.tcl parasitics.tcl scan_swap.tcl switch_face.tcl)
FLOW_PLACE_INPUTS = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
FLOW_CTS_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/common/, backend.mk cts_pre.tcl cts_post.tcl grt_post.tcl hold_fix.tcl)

# ECO inputs
# The ECO reads the level's final database and the parasitics that a sign-off run extracted from it
# (signoff run --out FOLDER leaves them in FOLDER/parasitics), so a new sign-off of the base
# redoes the ECO. It repairs against the ECO revision's constraints of both modes, which read the
# base constraints and tighten them.
SIGNOFF_SPEF ?= $(abspath $(BUILD))/signoff/$(LEVEL)/parasitics
# ECO_PRE_REPAIR_TCL is a level's own step before repair, ECO_SHIFT_PASS=0 leaves out the shift-mode
# pass, ECO_HOLD_CELLS frees delay cells for hold repair and ECO_HOLD_MARGIN replaces the flow's hold
# margin (the top, eco.tcl).
ECO_PRE_REPAIR_TCL ?=
ECO_SHIFT_PASS ?= 1
ECO_HOLD_CELLS ?=
ECO_HOLD_MARGIN ?=
# ECO_FLOW_ARGS are a level's own settings for every ECO stage (the top's partition views, top.mk).
ECO_FLOW_ARGS ?=
ECO_SDC = $(PROJECT_ROOT)/constraints/$(LEVEL)_eco.sdc
ECO_SHIFT_SDC = $(PROJECT_ROOT)/constraints/$(LEVEL)_shift_eco.sdc
FLOW_ECO_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/common/, backend.mk eco.tcl eco_route.tcl hold_fix.tcl) $(ECO_PRE_REPAIR_TCL) \
	$(ECO_SDC) $(ECO_SHIFT_SDC) $(addprefix $(PROJECT_ROOT)/constraints/$(LEVEL), .sdc _shift.sdc) \
	$(SIGNOFF_SPEF)/SS.spef $(SIGNOFF_SPEF)/FF.spef

.PHONY: synth floorplan place detail_place cts route final views eco_repair eco_route eco_first eco_second eco_fix eco_fix_route eco \
	eco_views place_report place_picture \
	final_picture flow_clean flow_force

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
detail_place: $(FLOW_STAMPS)/detail_place.done
cts: $(FLOW_STAMPS)/cts.done
route: $(FLOW_STAMPS)/route.done
final: $(FLOW_STAMPS)/final.done
views: $(FLOW_STAMPS)/views.done
eco_repair: $(FLOW_STAMPS)/eco_repair.done
eco_route: $(FLOW_STAMPS)/eco_route.done
eco_first: $(FLOW_STAMPS)/eco_first.done
eco_second: $(FLOW_STAMPS)/eco_second.done
eco_fix: $(FLOW_STAMPS)/eco_fix.done
eco_fix_route: $(FLOW_STAMPS)/eco_fix_route.done
eco: $(FLOW_STAMPS)/eco.done
eco_views: $(FLOW_STAMPS)/eco_views.done

# A stamp is rewritten only when the content of its inputs changes, so make redoes a stage on an
# edit and not on a touch or a fresh checkout.
$(FLOW_STAMPS)/synth.sha: flow_force
	@mkdir -p $(@D)
	@cd $(PROJECT_ROOT) && (echo "$(FLOW_HOME) $(FLOW_DONT_USE)"; sha256sum $(FLOW_SYNTH_INPUTS)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

define flow_hash
@mkdir -p $(@D)
@cd $(PROJECT_ROOT) && sha256sum $(1) > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(FLOW_STAMPS)/layout.sha: flow_force
	$(call flow_hash,$(FLOW_LAYOUT_INPUTS))

$(FLOW_STAMPS)/place.sha: flow_force
	$(call flow_hash,$(FLOW_PLACE_INPUTS))

$(FLOW_STAMPS)/cts.sha: flow_force
	$(call flow_hash,$(FLOW_CTS_INPUTS))

$(FLOW_STAMPS)/eco.sha: flow_force
	@mkdir -p $(@D)
	@cd $(PROJECT_ROOT) && (echo "$(ECO_ROUNDS) $(ECO_SECOND_MARGINS)"; sha256sum $(FLOW_ECO_INPUTS)) > $@.new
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

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(FLOW_STAMPS)/detail_place.done: $(FLOW_STAMPS)/place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/detail_place.done $(FLOW_STAMPS)/cts.sha
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

# The switch's worst setup path of the eleventh pass (rotation[0] to source_grant_class[14] in an
# arbiter) read +0.9 ps after global routing and -47.8 ps after extraction of the detailed route,
# with its data path 52.8 ps slower and its skew much the same, so the switch's repair after global
# routing aims 50 ps over.
GRT_SETUP_MARGIN = $(if $(filter psw_switch,$(LEVEL)),50)

$(FLOW_STAMPS)/grt.sha: flow_force
	@mkdir -p $(@D)
	@echo "setup margin $(GRT_SETUP_MARGIN)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ROUTE_LOCK (a lock file, see the ECO below) holds the detailed route apart from other routing runs.
$(FLOW_STAMPS)/detail_route.done: $(FLOW_STAMPS)/cts.done $(if $(GRT_SETUP_MARGIN),$(FLOW_STAMPS)/grt.sha)
	$(ORFS) $(if $(GRT_SETUP_MARGIN),SETUP_SLACK_MARGIN=$(GRT_SETUP_MARGIN)) do-5_1_grt
	$(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route
	$(if $(CLOCK_TRIM_TCL),cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_untrimmed.odb)
	touch $@

# CLOCK_TRIM_EXTRACT_TCL, CLOCK_TRIM_TCL and CLOCK_TRIM_ROUTE_TCL (the top, top.mk) extract the detailed
# route (5_2_route_untrimmed.odb), move the clock tree's taps on that extraction and route the changed
# nets again into 5_2_route.odb, ahead of fill. A routing session that stops on pins without access points lists
# them, and the next one starts again without those pins' wires.
CLOCK_TRIM_EXTRACT_TCL ?=
CLOCK_TRIM_TCL ?=
CLOCK_TRIM_ROUTE_TCL ?=

define clock_trim
$(ORFS) run RUN_SCRIPT=$(CLOCK_TRIM_EXTRACT_TCL) RUN_LOG_NAME_STEM=5_2_trim_extract
$(ORFS) run RUN_SCRIPT=$(CLOCK_TRIM_TCL) RUN_LOG_NAME_STEM=5_2_clock_trim
rm -f $(FLOW_RESULTS)/5_2_trim_access.txt
for attempt in $(shell seq $(ROUTE_ATTEMPTS)); do \
  $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CLOCK_TRIM_ROUTE_TCL) \
    RUN_LOG_NAME_STEM=5_2_trim_route_$$attempt && break; \
  test $$attempt -lt $(ROUTE_ATTEMPTS) && grep -q "listed in .*5_2_trim_access.txt" $(FLOW_LOGS)/5_2_trim_route_$$attempt.log || exit 1; \
done
endef

# The trim's scripts lie outside the level's layout inputs, so an edit to them redoes the trim alone.
$(FLOW_STAMPS)/route.sha: flow_force
	$(call flow_hash,$(CLOCK_TRIM_EXTRACT_TCL) $(CLOCK_TRIM_TCL) $(CLOCK_TRIM_ROUTE_TCL))

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/detail_route.done $(if $(CLOCK_TRIM_TCL),$(FLOW_STAMPS)/route.sha)
	$(if $(CLOCK_TRIM_TCL),$(clock_trim))
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/route.done
	$(ORFS) do-finish do-gds
	@test -s $(FLOW_RESULTS)/6_final.odb && test -s $(FLOW_RESULTS)/6_final.gds
	touch $@

# ECO on the routed database
# The ECO revision is the flow variant eco of the level, with the stock file names, so its
# 6_final.odb, 6_final.gds and views lie in results/asap7/LEVEL/eco beside the base in
# results/asap7/LEVEL/base. It is made in two rounds of the same repair script (the port in three, below). The first round
# (variant eco_first) repairs the base on the parasitics that a sign-off run extracted from it and
# estimates every net that it makes or changes, and extraction of its routed result read such nets
# worse (the eleventh pass's port: a hold path from +10.0 ps in the repair's view to -16.1 ps, and
# 54 nets over the slew limit by up to 27 ps). The last round (variant eco) repairs the routed round
# before it on that round's own extraction (its final report's 6_final.spef, the extraction that
# sign-off makes of the same database) and is the ECO revision. In each round repair, detailed routing and the
# final report are stages of their own, each with its saved database, so a stage that fails starts
# again from the one before.
# ROUTE_LOCK (a lock file) holds the routing session apart from other routing runs on the machine.
# A routing session that stops on pins without access points lists them, and the next one starts
# again without those pins' wires.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(LEVEL)/eco
ECO_LOGS = $(FLOW_WORK)/logs/asap7/$(LEVEL)/eco
ECO_FIRST_RESULTS = $(FLOW_WORK)/results/asap7/$(LEVEL)/eco_first
ECO_FIRST_LOGS = $(FLOW_WORK)/logs/asap7/$(LEVEL)/eco_first
ROUTE_LOCK ?=
# The switch's first ECO round of the twelfth pass stopped on a new pin without access point in each
# of three routing sessions, so an ECO round's sessions from ECO_REROUTE_FROM on route every net again
# on the kept guides (eco_route.tcl).
ROUTE_ATTEMPTS = 4
ECO_REROUTE_FROM ?= 3

# A round may aim under the slew limit and over the setup margin (ECO_SLEW_MARGIN and ECO_SETUP_MARGIN,
# eco.tcl). The port's second round of the twelfth pass at 5% and 10 ps changed 0.39% of its
# instances against 0.10% without them, and its reroute left more misses (7 slew pins up to 132.2 ps,
# output setup -2.0 ps, hold -0.6 ps at FF) than the round without them (5 pins up to 123.9 ps,
# -0.25 ps), so the second round takes none.
ECO_SECOND_MARGINS =

# The port's second round of the twelfth pass left 5 nets over the slew limit (up to 123.9 ps) and
# an output path at -0.2 ps after its own reroute, so the port repairs once more: its second round
# is the variant eco_second, repaired on its own extraction into the variant eco.
ECO_ROUNDS = $(if $(filter psw_port,$(LEVEL)),3,2)
ECO_SECOND_RESULTS = $(FLOW_WORK)/results/asap7/$(LEVEL)/eco_second
ECO_SECOND_LOGS = $(FLOW_WORK)/logs/asap7/$(LEVEL)/eco_second
ECO_BEFORE_LAST = $(if $(filter 3,$(ECO_ROUNDS)),eco_second,eco_first)
ECO_BEFORE_LAST_RESULTS = $(FLOW_WORK)/results/asap7/$(LEVEL)/$(ECO_BEFORE_LAST)

# $(1) variant, $(2) database to repair, $(3) folder with SS.spef and FF.spef of that database,
# $(4) settings of the round
define eco_repair
$(ORFS) $(ECO_FLOW_ARGS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_repair \
  ECO_BASE=$(2) ECO_SPEF=$(abspath $(3)) ECO_SDC=$(ECO_SDC) ECO_SHIFT_SDC=$(ECO_SHIFT_SDC) \
  ECO_PRE_REPAIR_TCL=$(ECO_PRE_REPAIR_TCL) ECO_SHIFT_PASS=$(ECO_SHIFT_PASS) \
  ECO_HOLD_CELLS='$(ECO_HOLD_CELLS)' $(if $(ECO_HOLD_MARGIN),HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN)) $(4)
endef

# $(1) variant, $(2) its results folder, $(3) its logs folder
define eco_route
rm -f $(2)/6_1_fill.odb
for attempt in $(shell seq $(ROUTE_ATTEMPTS)); do \
  $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(ORFS) $(ECO_FLOW_ARGS) NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=$(1) run \
    RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$attempt \
    ECO_REROUTE_ALL=$$(test $$attempt -ge $(ECO_REROUTE_FROM) && echo 1 || echo 0) && break; \
  test $$attempt -lt $(ROUTE_ATTEMPTS) && grep -q "listed in .*6_eco_access.txt" $(3)/6_eco_route_$$attempt.log || exit 1; \
done
@test -s $(2)/6_1_fill.odb
endef

# first round
$(FLOW_STAMPS)/eco_repair.done: $(FLOW_STAMPS)/final.done $(FLOW_STAMPS)/eco.sha
	rm -rf $(ECO_FIRST_RESULTS) $(ECO_FIRST_LOGS) $(FLOW_WORK)/reports/asap7/$(LEVEL)/eco_first
	rm -rf $(ECO_SECOND_RESULTS) $(ECO_SECOND_LOGS) $(FLOW_WORK)/reports/asap7/$(LEVEL)/eco_second
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_WORK)/reports/asap7/$(LEVEL)/eco
	rm -f $(addprefix $(FLOW_STAMPS)/,eco_route.done eco_first.done eco_second_repair.done eco_second_route.done \
	  eco_second.done eco_fix.done eco_fix_route.done eco.done eco_views.done)
	$(call eco_repair,eco_first,$(FLOW_RESULTS),$(SIGNOFF_SPEF))
	@test -s $(ECO_FIRST_RESULTS)/6_eco_repair.odb && test -s $(ECO_FIRST_RESULTS)/6_1_fill.sdc
	touch $@

$(FLOW_STAMPS)/eco_route.done: $(FLOW_STAMPS)/eco_repair.done
	$(call eco_route,eco_first,$(ECO_FIRST_RESULTS),$(ECO_FIRST_LOGS))
	touch $@

# The first round's final report extracts its routed database (6_final.spef), which both corners of
# the second round read, as sign-off uses one set of RC rules for the slow and the fast corner.
# $(1) variant, $(2) its results folder
define eco_report
cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
$(ORFS) $(ECO_FLOW_ARGS) FLOW_VARIANT=$(1) do-6_report
@test -s $(2)/6_final.odb && test -s $(2)/6_final.spef
mkdir -p $(2)/spef
ln -sfn ../6_final.spef $(2)/spef/SS.spef
ln -sfn ../6_final.spef $(2)/spef/FF.spef
endef

$(FLOW_STAMPS)/eco_first.done: $(FLOW_STAMPS)/eco_route.done
	$(call eco_report,eco_first,$(ECO_FIRST_RESULTS))
	touch $@

# middle round of a level with three
$(FLOW_STAMPS)/eco_second_repair.done: $(FLOW_STAMPS)/eco_first.done
	rm -rf $(ECO_SECOND_RESULTS) $(ECO_SECOND_LOGS) $(FLOW_WORK)/reports/asap7/$(LEVEL)/eco_second
	rm -f $(addprefix $(FLOW_STAMPS)/,eco_second_route.done eco_second.done eco_fix.done eco_fix_route.done eco.done eco_views.done)
	$(call eco_repair,eco_second,$(ECO_FIRST_RESULTS),$(ECO_FIRST_RESULTS)/spef,$(ECO_SECOND_MARGINS))
	@test -s $(ECO_SECOND_RESULTS)/6_eco_repair.odb && test -s $(ECO_SECOND_RESULTS)/6_1_fill.sdc
	touch $@

$(FLOW_STAMPS)/eco_second_route.done: $(FLOW_STAMPS)/eco_second_repair.done
	$(call eco_route,eco_second,$(ECO_SECOND_RESULTS),$(ECO_SECOND_LOGS))
	touch $@

$(FLOW_STAMPS)/eco_second.done: $(FLOW_STAMPS)/eco_second_route.done
	$(call eco_report,eco_second,$(ECO_SECOND_RESULTS))
	touch $@

# last round
$(FLOW_STAMPS)/eco_fix.done: $(FLOW_STAMPS)/$(ECO_BEFORE_LAST).done
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_WORK)/reports/asap7/$(LEVEL)/eco
	rm -f $(addprefix $(FLOW_STAMPS)/,eco_fix_route.done eco.done eco_views.done)
	$(call eco_repair,eco,$(ECO_BEFORE_LAST_RESULTS),$(ECO_BEFORE_LAST_RESULTS)/spef,$(ECO_SECOND_MARGINS))
	@test -s $(ECO_RESULTS)/6_eco_repair.odb && test -s $(ECO_RESULTS)/6_1_fill.sdc
	touch $@

$(FLOW_STAMPS)/eco_fix_route.done: $(FLOW_STAMPS)/eco_fix.done
	$(call eco_route,eco,$(ECO_RESULTS),$(ECO_LOGS))
	touch $@

$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco_fix_route.done
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) $(ECO_FLOW_ARGS) FLOW_VARIANT=eco do-6_report do-gds
	@test -s $(ECO_RESULTS)/6_final.odb && test -s $(ECO_RESULTS)/6_final.gds
	touch $@

# hand-off views
# results/asap7/LEVEL/VARIANT/views holds the abstract LEF and one Liberty file a corner
# (LEVEL_slow.lib, LEVEL_fast.lib, LEVEL_typ.lib), timed on the final layout from the level's SDC
# without its driving cells. Each corner is written in a session of its own, because with several
# loaded every view takes the slow clock-to-output.
define flow_views
mkdir -p $(FLOW_WORK)/results/asap7/$(LEVEL)/$(1)/views
for corner in slow fast typ; do \
  $(ORFS) $(2) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
    CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' || exit 1; \
done
endef

$(FLOW_STAMPS)/views.done: $(FLOW_STAMPS)/final.done
	$(call flow_views,base)
	touch $@

$(FLOW_STAMPS)/eco_views.done: $(FLOW_STAMPS)/eco.done
	$(call flow_views,eco,$(ECO_FLOW_ARGS))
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

final_picture:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place_picture LEVEL=$(LEVEL) BUILD=$(BUILD) REPORT_STAGE=6_final
