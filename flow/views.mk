# hand-off views
# Every view is written from the final database. Each corner's Liberty comes
# from a session of its own: with both corners loaded, the fast view took the
# slow clock-to-output. The constraints session loads both corners, because
# max delays take the slow tree's arrival and min delays the fast tree's.
HANDOFF_DIR ?= $(FLOW_BUILD)/views
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_FILES := flow/setup.tcl flow/views.tcl flow/abstract.tcl flow/handoff_sdc.tcl flow/handoff_report.tcl \
	constraints/rhm_engine.func.sdc constraints/rhm_engine.shift.sdc
KEY_handoff := $(call digest,$(HANDOFF_FILES))-$(KEY_final)
HANDOFF_RUN = $(ORFS) VIEWS_DIR=$(abspath $(HANDOFF_DIR)) run

# ORFS's run target pipes the session into tee and so always succeeds. A
# session has passed only if its log holds the line it prints at the end.
handoff_session = $(HANDOFF_RUN) RUN_SCRIPT=$(abspath flow/$(1)) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null; \
	grep -q '^$(4)' $(FLOW_LOGS)/$(2).log || { echo "FAIL $(2): see $(FLOW_LOGS)/$(2).log"; exit 1; }

.PHONY: handoff views-check views-check-bad
handoff: $(HANDOFF_DIR)/handoff.done

$(HANDOFF_DIR)/handoff.done: $(HANDOFF_DIR)/rhm_engine.gds $(HANDOFF_DIR)/rhm_engine.v $(HANDOFF_DIR)/rhm_engine.lef \
		$(HANDOFF_DIR)/rhm_engine.func.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rhm_engine_$(corner).lib \
		$(HANDOFF_DIR)/rhm_engine_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/reports/$(mode).summary)
	touch $@

$(HANDOFF_DIR)/rhm_engine.gds: $(FLOW_KEYS)/handoff.key $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.gds $@

$(HANDOFF_DIR)/rhm_engine.v: $(FLOW_KEYS)/handoff.key $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final.v $@

$(HANDOFF_DIR)/rhm_engine_%.spef: $(FLOW_KEYS)/handoff.key $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_RESULTS)/6_final_$*.spef $@

# constraints for each mode and the netlist with supply pins
$(HANDOFF_DIR)/rhm_engine.func.sdc $(HANDOFF_DIR)/rhm_engine.shift.sdc $(HANDOFF_DIR)/rhm_engine_supply.v &: \
		$(FLOW_KEYS)/handoff.key $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	rm -f $(HANDOFF_DIR)/rhm_engine.func.sdc $(HANDOFF_DIR)/rhm_engine.shift.sdc $(HANDOFF_DIR)/rhm_engine_supply.v
	$(call handoff_session,handoff_sdc.tcl,7_handoff_sdc,,hand-off constraints written)

$(HANDOFF_DIR)/rhm_engine_%.lib: $(HANDOFF_DIR)/rhm_engine.func.sdc
	rm -f $@
	$(call handoff_session,views.tcl,7_handoff_lib_$*,CORNERS=$*,view written for $*)

$(HANDOFF_DIR)/reports/%.summary: $(HANDOFF_DIR)/rhm_engine.func.sdc
	@mkdir -p $(@D)
	rm -f $@
	$(call handoff_session,handoff_report.tcl,7_handoff_report_$*,HANDOFF_MODE=$*,timing reported for $*)

$(HANDOFF_DIR)/rhm_engine.lef: $(FLOW_KEYS)/handoff.key $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	rm -f $@
	$(call handoff_session,abstract.tcl,7_handoff_abstract,,abstract written)

# view checks
# Each view is checked against the final database and netlist it came from.
# The database's facts are read once under openroad and kept beside the checks.
VIEWS_CHECK_DIR := $(FLOW_BUILD)/views-check
VIEWS_CHECK = taskset -c $(FLOW_CPUS) $(PYTHON) scripts/check_views.py --facts $(VIEWS_CHECK_DIR)/facts.json \
	--platform $(FLOW_HOME)/platforms/asap7

$(VIEWS_CHECK_DIR)/facts.json: $(FLOW_RESULTS)/6_final.odb scripts/check_views.py
	@mkdir -p $(@D)
	taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit -python scripts/check_views.py --odb $< \
		--save-facts $@.new --views $(HANDOFF_DIR) --only
	mv $@.new $@

views-check: $(VIEWS_CHECK_DIR)/facts.json $(HANDOFF_DIR)/handoff.done
	$(VIEWS_CHECK) --views $(HANDOFF_DIR)

# Each case spoils a copy of one view with its sed script, and the checks of
# that view must fail for every reason that its expect lines give.
views-check-bad: $(VIEWS_CHECK_DIR)/facts.json $(HANDOFF_DIR)/handoff.done
	@for case in tests/cases/views/*.sed; do \
		name=$$(basename $$case .sed); folder=$(VIEWS_CHECK_DIR)/$$name; \
		view=$$(sed -n 's/^# view: //p' $$case); from=$$(sed -n 's/^# from: //p' $$case); \
		checks=$$(sed -n 's/^# checks: //p' $$case); \
		rm -rf $$folder; mkdir -p $$folder; \
		for file in $(abspath $(HANDOFF_DIR))/*; do ln -s $$file $$folder/; done; \
		rm $$folder/$$view; \
		LC_ALL=C sed -f $$case $(HANDOFF_DIR)/$${from:-$$view} > $$folder/$$view || exit 1; \
		if cmp -s $$folder/$$view $(HANDOFF_DIR)/$$view; then echo "FAIL $$case left $$view unchanged"; exit 1; fi; \
		if $(VIEWS_CHECK) --views $$folder --only $$checks > $$folder.log 2>&1; then \
			echo "FAIL $$case passed the view checks"; exit 1; fi; \
		while read -r reason; do \
			grep -qF -- "FAIL $$reason:" $$folder.log || { echo "FAIL $$case was not rejected for $$reason"; exit 1; }; \
		done < <(sed -n 's/^# expect: //p' $$case); \
		echo "ok   $$case rejected: $$(grep -m1 '^FAIL' $$folder.log)"; \
		rm -rf $$folder; \
	done
