FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
DESIGN_JSON ?= design.json
FLOW_BUILD ?= build/flow
NUM_CORES ?= 8
FLOW_CPUS ?= 0-7

FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/rhm_engine/base
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/rhm_engine/base
FLOW_KEYS := $(FLOW_BUILD)/keys
SIGNOFF_CONFIG := signoff/rhm_engine.toml

# The platform sets DONT_USE_CELLS itself, so the list must come from the command line.
# Synthesis maps no scan flop, clock gate or DFFHQx4 (which has no scan twin); the
# scan swap after the floorplan brings in SDFH cells, which later stages may size.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DONT_USE := $(KIT_DONT_USE) SDF* ICG* DFFHQx4*
LAYOUT_DONT_USE := $(KIT_DONT_USE) ICG* DFFHQx4*

ORFS = env TMPDIR=/tmp taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(NUM_CORES)

# stage keys
# Each key is a digest of a stage's input files, of its section of config.mk and
# of the key before it. A key file is rewritten only when its digest changes, so
# a stage reruns on changed content and never on a changed date alone.
digest = $(shell cat $(1) | sha256sum | cut -c1-20)
settings = $(shell sed -n '/^# $(1)$$/,/^# $(2)$$/p' flow/config.mk | sha256sum | cut -c1-20)
FLOW_RTL_FILES := $(shell test -f $(DESIGN_JSON) && $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
KEY_synth := $(call digest,$(FLOW_RTL_FILES) flow/flow.sdc constraints/rhm_engine.func.sdc)-$(word 1,$(shell { sed -n '1,/^# outline/p' flow/config.mk; echo '$(FLOW_RTL_FILES) $(SYNTH_DONT_USE)'; } | sha256sum))
KEY_floorplan := $(call digest,flow/setup.tcl flow/pins.tcl flow/scan.tcl flow/floorplan.tcl flow/rules.tcl flow/power.tcl)-$(call settings,outline,global placement)-$(KEY_synth)
KEY_gpl := $(call digest,flow/setup.tcl flow/connect.tcl)-$(call settings,global placement,detailed placement)-$(KEY_floorplan)
KEY_place := $(call digest,flow/rules.tcl flow/placement.tcl)-$(call settings,detailed placement,clock tree and routing)-$(KEY_gpl)
KEY_cts := $(call digest,flow/tree.tcl flow/clock.tcl flow/reorder.tcl flow/timing.tcl)-$(call settings,clock tree and routing,global route)-$(KEY_place)
KEY_grt := $(call digest,flow/route.tcl flow/clock_guides.tcl flow/clock_nets.tcl flow/clock_round.tcl flow/timing.tcl)-$(call settings,global route,detailed route)-$(KEY_cts)
KEY_route := $(call digest,flow/clock_nets.tcl flow/clock_hold.tcl flow/clock_release.tcl)-$(call settings,detailed route,final)-$(KEY_grt)
ECO_REPAIR ?= 1
ECO_HOLD ?= 0
ECO_SETUP_MARGIN ?= 30
ECO_CLOCK_SLEW ?= 55
KEY_eco := $(call digest,flow/extract.tcl flow/eco.tcl flow/clock_nets.tcl)-$(ECO_REPAIR)-$(ECO_HOLD)-$(ECO_SETUP_MARGIN)-$(ECO_CLOCK_SLEW)-$(KEY_route)
KEY_final := $(call digest,flow/final.tcl flow/report.tcl flow/timing.tcl)-$(shell sed -n '/^# final$$/,$$p' flow/config.mk | sha256sum | cut -c1-20)-$(KEY_eco)
KEY_gds := $(KEY_final)

.PHONY: FORCE
$(FLOW_KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@echo '$(KEY_$*)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stages
.PHONY: synth floorplan gpl place cts grt route eco final early floorplan-check floorplan-check-cases ci picture layout-picture

synth: $(FLOW_RESULTS)/1_synth.odb
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_KEYS)/synth.key
	@test -n "$(FLOW_RTL_FILES)" || { echo "no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_KEYS)/floorplan.key $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-floorplan

# Global placement, then the flow's own checks of both modes' constraints on
# it, which fail on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an open supply. The checks read the database
# and change nothing, so they run every time and are no input of later stages.
gpl: $(FLOW_RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
		CHECK_SDC=$(abspath constraints/rhm_engine.$$mode.sdc) $(ORFS) run RUN_SCRIPT=$(abspath flow/check.tcl) \
			RUN_LOG_NAME_STEM=3_3_check_$$mode > /dev/null; \
		grep '^FAIL' $(FLOW_LOGS)/3_3_check_$$mode.log; \
		grep -q '^flow checks passed' $(FLOW_LOGS)/3_3_check_$$mode.log || exit 1; \
	done

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_KEYS)/gpl.key $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(FLOW_RESULTS)/3_place.odb
$(FLOW_RESULTS)/3_place.odb: $(FLOW_KEYS)/place.key $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Slack, skew and the trunk's layers are reported after the tree and after global route.
cts: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_KEYS)/cts.key $(FLOW_RESULTS)/3_place.odb
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-4_1_cts do-4_cts
	grep -q '^timing reported' $(FLOW_LOGS)/4_1_cts.log || { rm -f $@; exit 1; }

# Global route, then the clock round (flow/clock_round.tcl): the clock nets
# above the leaf buffers are routed alone, on M6 and M7 between the via stacks
# at their pins, into the database that detailed routing starts from. The
# database as global routing left it is kept as 5_1_grt_guides.odb.
grt: $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_KEYS)/grt.key $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-5_1_grt
	grep -q '^timing reported' $(FLOW_LOGS)/5_1_grt.log || { rm -f $@; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_round.tcl) RUN_LOG_NAME_STEM=5_1_clock || { rm -f $@; exit 1; }
	grep -q '^clock round done' $(FLOW_LOGS)/5_1_clock.log || { rm -f $@; exit 1; }
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_guides.odb
	mv $(FLOW_RESULTS)/5_1_grt_clock.odb $@

# Detailed route, then fill. The router holds the wiring of the clock nets above
# the leaf buffers, which the clock round drew after global routing, and routes
# every other net. It honours the reserved M7 tracks through their
# obstructions, which stay in the database.
route: $(FLOW_RESULTS)/5_3_fillcell.odb
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_KEYS)/route.key $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' do-5_2_route do-5_3_fillcell

# The ECO judges the routed database with extracted parasitics and repairs what
# is left. With nothing to repair it passes the database on unchanged.
# ECO_REPAIR=0 passes the routed database on unrepaired. By default the ECO's
# routing round holds the wiring of the clock nets above the leaf buffers as
# special wiring, routes such a net whose pins changed in a clock round of its
# own first, and routes every other net again from its guides. With ECO_HOLD=1 every unchanged net
# is held, so the router works only where the changed nets run; on the spill
# RTL that left two shorts against held nets (runs/eco_hold.rst), so it is not
# the default. Setup is repaired to ECO_SETUP_MARGIN ps, which covers what
# rerouting and sign-off's extraction add, and a clock leaf driver whose
# registers exceed ECO_CLOCK_SLEW ps at SS is split.
eco: $(FLOW_RESULTS)/5_route.odb
$(FLOW_RESULTS)/5_route.odb: $(FLOW_KEYS)/eco.key $(FLOW_RESULTS)/5_3_fillcell.odb
ifeq ($(ECO_REPAIR),0)
	cp $(FLOW_RESULTS)/5_3_fillcell.odb $@
else
	$(ORFS) run RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=5_4_extract
	$(ORFS) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' ECO_HOLD=$(ECO_HOLD) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	grep -q '^eco done' $(FLOW_LOGS)/5_4_eco.log || { rm -f $@; exit 1; }
endif
	$(ORFS) do-5_route.sdc

# final database, DEF, netlist, parasitics for each corner and the final report
final: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
$(FLOW_RESULTS)/6_final.odb: $(FLOW_KEYS)/final.key $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	grep -q '^timing reported' $(FLOW_LOGS)/6_report.log || { rm -f $@; exit 1; }

$(FLOW_RESULTS)/6_final.gds: $(FLOW_KEYS)/gds.key $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

early: $(FLOW_RESULTS)/3_3_place_gp.odb
	taskset -c $(FLOW_CPUS) signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $< --out build/signoff-early

# floorplan and scan targets on the placed design; cells in the notch are judged
# once legalized, so on 3_place.odb (CHECK_ODB=...) and not on the CI's database
# The chains take their final order after the tree, so they are judged as built
# on 4_cts.odb or a later database, where utilization is reported only.
CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
FLOORPLAN_UTILIZATION ?= 52
floorplan-check: $(CHECK_ODB)
	taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
		--odb $(CHECK_ODB) --config flow/config.mk --utilization $(FLOORPLAN_UTILIZATION) \
		$(if $(findstring 3_3_place_gp,$(CHECK_ODB)),--unlegalized) \
		$(if $(filter 4_% 5_% 6_%,$(notdir $(CHECK_ODB))),--after-tree)

# The check must reject each prepared bad case for the reason its first line gives:
# a DEF against the flow's settings, or a settings file against the placed design.
floorplan-check-cases: $(CHECK_ODB)
	@mkdir -p $(FLOW_BUILD)/cases
	@for case in tests/cases/floorplan/*; do \
		case "$$case" in \
			*.def) input="--def $$case --config flow/config.mk" ;; \
			*) input="--odb $(CHECK_ODB) --config $$case" ;; \
		esac; \
		expected=$$(sed -n '1s/^# expect: //p' $$case); \
		log=$(FLOW_BUILD)/cases/$$(basename $$case).log; \
		if taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $$input > $$log 2>&1; then \
			echo "FAIL $$case passed the floorplan check"; exit 1; \
		elif ! grep -qF -- "FAIL $$expected" $$log; then \
			echo "FAIL $$case was not rejected for $$expected"; exit 1; \
		else echo "ok   $$case rejected: $$(grep -m1 -F -- "FAIL $$expected" $$log)"; fi; \
	done

# continuous integration
# The function step (bench, mutants and coverage) runs on its own cores beside the flow
# steps, which keeps CI near twenty minutes.
FUNCTION_CPUS ?= 8-14
CI_FLOW_STEPS := reset-xcheck reset-xcheck-bad gpl early floorplan-check floorplan-check-cases scan-shift scan-shift-bad
ci:
	@mkdir -p build; \
	( $(MAKE) --no-print-directory ci-function > build/ci-function.log 2>&1; echo $$? > build/ci-function.rc ) & \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	wait; \
	echo "== function"; \
	cat build/ci-function.log; \
	if [ "$$(cat build/ci-function.rc 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "step function failed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci-function ci-reset-xcheck ci-reset-xcheck-bad ci-gpl ci-early ci-floorplan-check ci-floorplan-check-cases ci-scan-shift ci-scan-shift-bad
ci-function:
	taskset -c $(FUNCTION_CPUS) signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,mutants,coverage --out build/signoff/ci
ci-reset-xcheck: reset-xcheck
ci-reset-xcheck-bad: reset-xcheck-bad
ci-gpl: gpl
ci-early: early
ci-floorplan-check: floorplan-check
ci-floorplan-check-cases: floorplan-check-cases
ci-scan-shift: scan-shift
ci-scan-shift-bad: scan-shift-bad

# layout picture of the placed design
picture: $(FLOW_BUILD)/placed.png
$(FLOW_BUILD)/placed.png: $(FLOW_RESULTS)/3_place.odb flow/picture.py
	openroad -no_init -no_splash -exit -python flow/picture.py $< $@

# layout picture of the final GDS, with the routing metals drawn
layout-picture: $(FLOW_BUILD)/layout.png
$(FLOW_BUILD)/layout.png: $(FLOW_RESULTS)/6_final.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@
