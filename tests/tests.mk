FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
DESIGN_JSON ?= design.json
TESTS_BUILD ?= build/ownchecks

# reset X check
# Four-state simulation of rhm_engine from unknown flops through a core reset,
# a register-port reset and both together. The ICG cell comes from the kit.
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_RTL := $(shell test -f $(DESIGN_JSON) && $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
XCHECK_SRAM = tb/sram/fakeram7_128x64.sv tb/sram/fakeram_256x128.sv

# compile and run one bench, keeping its log and exit status
define reset_xcheck
	rm -f $(TESTS_BUILD)/$(1).vvp $(TESTS_BUILD)/$(1).log $(TESTS_BUILD)/$(1).rc
	iverilog -g2012 -o $(TESTS_BUILD)/$(1).vvp -s reset_xcheck_tb tests/reset_xcheck_tb.sv $(2) $(XCHECK_SRAM) -l $(XCHECK_CELLS) \
		> $(TESTS_BUILD)/$(1).compile.log 2>&1 || { cat $(TESTS_BUILD)/$(1).compile.log; exit 1; }
	timeout 300 vvp -n $(TESTS_BUILD)/$(1).vvp > $(TESTS_BUILD)/$(1).log 2>&1; echo $$? > $(TESTS_BUILD)/$(1).rc
endef

.PHONY: reset-xcheck reset-xcheck-bad vt-mix vt-mix-bad

reset-xcheck:
	@test -n "$(XCHECK_RTL)" || { echo "no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	test -f $(XCHECK_CELLS)
	@mkdir -p $(TESTS_BUILD)
	$(call reset_xcheck,reset_xcheck,$(XCHECK_RTL))
	@grep '^FAIL' $(TESTS_BUILD)/reset_xcheck.log || true
	@test "$$(cat $(TESTS_BUILD)/reset_xcheck.rc)" = 0 || { echo "vvp ended with status $$(cat $(TESTS_BUILD)/reset_xcheck.rc)"; exit 1; }
	@grep '^reset-xcheck passed' $(TESTS_BUILD)/reset_xcheck.log

# Each case is a sed script that removes one reset from a copy of an RTL file.
# The copy must differ from the original, and the check must fail for the
# output that the case's first line names.
reset-xcheck-bad:
	@test -n "$(XCHECK_RTL)" || { echo "no RTL files listed in $(DESIGN_JSON)"; exit 1; }
	test -f $(XCHECK_CELLS)
	@mkdir -p $(TESTS_BUILD)/bad
	@for case in tests/cases/reset_xcheck/*.sed; do \
		name=$$(basename $$case .sed); \
		expected=$$(sed -n '1s/^# expect: //p' $$case); \
		source=$$(sed -n '2s/^# file: //p' $$case); \
		copy=$(TESTS_BUILD)/bad/$$name.sv; \
		sed -f $$case $$source > $$copy; \
		if cmp -s $$source $$copy; then echo "FAIL $$case does not change $$source"; exit 1; fi; \
		rtl=$$(echo " $(XCHECK_RTL) " | sed "s| $$source | $$copy |"); \
		$(MAKE) --no-print-directory -f tests/tests.mk reset-xcheck-case CASE=$$name CASE_RTL="$$rtl" > /dev/null 2>&1; \
		log=$(TESTS_BUILD)/$$name.log; \
		if grep -q '^reset-xcheck passed' $$log; then \
			echo "FAIL $$case passed the reset X check"; exit 1; \
		elif ! grep -q '^reset-xcheck failed' $$log || ! grep -qF -- "$$expected " $$log; then \
			echo "FAIL $$case was not rejected for $$expected"; exit 1; \
		else echo "ok   $$case rejected: $$(grep -m1 -F -- "$$expected " $$log)"; fi; \
	done

.PHONY: reset-xcheck-case
reset-xcheck-case:
	$(call reset_xcheck,$(CASE),$(CASE_RTL))

# Vt mix
# Standard cells by Vt flavour on the placed design, against the SLVT limit of 28%.
VT_ODB ?= build/flow/results/asap7/rhm_engine/base/3_place.odb
VT_MIX = timeout 600 openroad -threads 1 -no_init -no_splash -exit -python scripts/vt_mix.py

vt-mix:
	test -f $(VT_ODB)
	@mkdir -p $(TESTS_BUILD)
	@$(VT_MIX) --odb $(VT_ODB) > $(TESTS_BUILD)/vt_mix.log 2>&1; echo $$? > $(TESTS_BUILD)/vt_mix.rc
	@grep -v '^\[' $(TESTS_BUILD)/vt_mix.log
	@test "$$(cat $(TESTS_BUILD)/vt_mix.rc)" = 0 && grep -q '^vt mix passed' $(TESTS_BUILD)/vt_mix.log

# Each DEF case (with a LEF of the same name, if any) must be rejected for the
# reason its first line gives, and so must the placed design under a limit
# below its measured share.
vt-mix-bad:
	test -f $(VT_ODB)
	@mkdir -p $(TESTS_BUILD)/vt_mix
	@for case in tests/cases/vt_mix/*.def limit; do \
		if [ $$case = limit ]; then \
			input="--odb $(VT_ODB) --limit 5"; expected="SLVT share"; label="$(VT_ODB) at a 5% limit"; \
		else \
			input="--def $$case"; label=$$case; expected=$$(sed -n '1s/^# expect: //p' $$case); \
			if [ -f $${case%.def}.lef ]; then input="$$input --lef $${case%.def}.lef"; fi; \
		fi; \
		log=$(TESTS_BUILD)/vt_mix/$$(basename $$case .def).log; \
		if $(VT_MIX) $$input > $$log 2>&1; then \
			echo "FAIL $$label passed the Vt mix check"; exit 1; \
		elif ! grep -qF -- "FAIL $$expected" $$log; then \
			echo "FAIL $$label was not rejected for $$expected"; exit 1; \
		else echo "ok   $$label rejected: $$(grep -m1 -F -- "FAIL $$expected" $$log)"; fi; \
	done

# rule targets
# Clock trunk wire on M1 to M5, unpadded scan flops and cells of four or more
# inputs, and block shapes on the reserved M7 tracks, each with a target of zero.
ODB ?= build/flow/results/asap7/rhm_engine/base/6_final.odb
RULE_TARGETS = timeout 1800 openroad -threads 1 -no_init -no_splash -exit -python scripts/rule_targets.py

.PHONY: rule-targets rule-targets-bad clock-skew clock-skew-bad

rule-targets:
	test -f $(ODB)
	@mkdir -p $(TESTS_BUILD)
	@$(RULE_TARGETS) --odb $(ODB) > $(TESTS_BUILD)/rule_targets.log 2>&1; echo $$? > $(TESTS_BUILD)/rule_targets.rc
	@grep -v '^\[' $(TESTS_BUILD)/rule_targets.log
	@test "$$(cat $(TESTS_BUILD)/rule_targets.rc)" = 0 && grep -q '^rule targets passed' $(TESTS_BUILD)/rule_targets.log

# Each copy breaks one rule once. The check must fail on it, and its figure for
# that rule must exceed the one measured on the database the copy came from.
rule-targets-bad:
	test -f $(ODB)
	@mkdir -p $(TESTS_BUILD)/rule_targets
	@$(RULE_TARGETS) --odb $(ODB) > $(TESTS_BUILD)/rule_targets/source.log 2>&1 || true
	@grep -q '^\(ok  \|FAIL\) block shapes on reserved M7 tracks: ' $(TESTS_BUILD)/rule_targets/source.log || \
		{ grep '^FAIL' $(TESTS_BUILD)/rule_targets/source.log; echo "FAIL $(ODB) could not be measured"; exit 1; }
	timeout 600 openroad -threads 1 -no_init -no_splash -exit -python tests/cases/rule_targets/make_bad.py \
		--odb $(ODB) --out $(TESTS_BUILD)/rule_targets | grep -v '^\['
	@for name in trunk_on_m3 tree_on_m3 gate_input_on_m3 unpadded_flop reserved_shape; do \
		case $$name in \
			trunk_on_m3|tree_on_m3|gate_input_on_m3) target="clock wire above the leaf buffers on M1 to M5" ;; \
			unpadded_flop) target="listed instances without padding" ;; \
			reserved_shape) target="block shapes on reserved M7 tracks" ;; \
		esac; \
		log=$(TESTS_BUILD)/rule_targets/$$name.log; \
		if $(RULE_TARGETS) --odb $(TESTS_BUILD)/rule_targets/$$name.odb > $$log 2>&1; then \
			echo "FAIL $$name passed the rule targets"; exit 1; \
		fi; \
		before=$$(sed -n "s/^\(ok  \|FAIL\) $$target: \([0-9.]*\).*/\2/p" $(TESTS_BUILD)/rule_targets/source.log); \
		after=$$(sed -n "s/^FAIL $$target: \([0-9.]*\).*/\1/p" $$log); \
		if [ -z "$$after" ] || ! awk -v after="$$after" -v before="$$before" 'BEGIN { exit !(after > before) }'; then \
			echo "FAIL $$name was not rejected for $$target"; exit 1; \
		fi; \
		echo "ok   $$name rejected: $$target, $$before before and $$after after"; \
	done

# clock skew and insertion
# Insertion delay and skew of each clock at both corners, the port registers
# around the mean, and clock gates and SRAMs against their registers. A routed
# database is extracted unless SPEF gives a file for each corner
# (slow=FILE fast=FILE); an earlier one takes the placement estimate.
SPEF ?=
CLOCK_SKEW_LIMITS ?=
clock_skew = CLOCK_SKEW_ODB=$(abspath $(1)) CLOCK_SKEW_LIMITS=$(2) CLOCK_SKEW_SPEF='$(SPEF)' \
	CLOCK_SKEW_SDC=$(abspath constraints/rhm_engine.func.sdc) timeout 1800 \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(TESTS_BUILD)/clock_skew) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=1 run RUN_SCRIPT=$(abspath scripts/clock_skew.tcl) \
	RUN_LOG_NAME_STEM=$(3) > $(TESTS_BUILD)/$(3).log 2>&1
CLOCK_SKEW_LINES = grep -E '^(FAIL|ok   |     |database |clock skew |[a-z_]+ at [a-z]+:)'

clock-skew:
	test -f $(ODB)
	@mkdir -p $(TESTS_BUILD)
	@$(call clock_skew,$(ODB),$(CLOCK_SKEW_LIMITS),clock_skew); echo $$? > $(TESTS_BUILD)/clock_skew.rc
	@$(CLOCK_SKEW_LINES) $(TESTS_BUILD)/clock_skew.log
	@test "$$(cat $(TESTS_BUILD)/clock_skew.rc)" = 0 && grep -q '^clock skew passed' $(TESTS_BUILD)/clock_skew.log

# Each limits file must be rejected for the reason its first line gives. A copy
# of the database with four hold buffers in its largest leaf must then break a
# skew limit set to the skew measured on the database itself.
clock-skew-bad:
	test -f $(ODB)
	@mkdir -p $(TESTS_BUILD)
	@for case in tests/cases/clock_skew/*.limits; do \
		name=clock_skew_$$(basename $$case .limits); \
		expected=$$(sed -n '1s/^# expect: //p' $$case); \
		if $(call clock_skew,$(ODB),$(CURDIR)/$$case,$$name); then \
			echo "FAIL $$case passed the clock skew check"; exit 1; \
		elif ! grep -qF -- "FAIL $$expected" $(TESTS_BUILD)/$$name.log; then \
			echo "FAIL $$case was not rejected for $$expected"; exit 1; \
		else echo "ok   $$case rejected: $$(grep -m1 -F -- "FAIL $$expected" $(TESTS_BUILD)/$$name.log)"; fi; \
	done
	@skew=$$(sed -n 's/^FAIL core_clk slow skew \([0-9.]*\) ps.*/\1/p' $(TESTS_BUILD)/clock_skew_tight_skew.log); \
	test -n "$$skew" || { echo "FAIL no skew measured on $(ODB)"; exit 1; }; \
	echo "core_clk slow skew $$skew" > $(TESTS_BUILD)/clock_skew_measured.limits; \
	timeout 600 openroad -threads 1 -no_init -no_splash -exit -python tests/cases/clock_skew/delay_leaf.py \
		--odb $(ODB) --out $(TESTS_BUILD)/clock_skew_delay_leaf.odb | grep -v '^\['; \
	if $(call clock_skew,$(TESTS_BUILD)/clock_skew_delay_leaf.odb,$(abspath $(TESTS_BUILD)/clock_skew_measured.limits),clock_skew_delay_leaf); then \
		echo "FAIL the delayed leaf passed the clock skew check"; exit 1; \
	elif ! grep -q '^FAIL core_clk slow skew' $(TESTS_BUILD)/clock_skew_delay_leaf.log; then \
		echo "FAIL the delayed leaf was not rejected for its skew"; exit 1; \
	else echo "ok   delayed leaf rejected: $$(grep -m1 "^FAIL core_clk slow skew" $(TESTS_BUILD)/clock_skew_delay_leaf.log)"; fi

# bench with the intake probe
# The bench's own runs, built again with tb/rhm_tb_intake_probe.sv bound into
# the intake buffers and the input buffers. The probe fails on any record that
# either drops, and hands every record reaching stage H to the scoreboard,
# which then fails on any activate presented within the hold rules and never
# counted. Signoff's bench may not reach into the design, so it runs without
# the probe and checks ACT_COUNT instead.
BENCH_PROBE_BUILD = $(TESTS_BUILD)/bench_probe
BENCH_FILES := $(shell test -f $(DESIGN_JSON) && $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BENCH_PROBE = prlimit --fsize=50000000 --core=0 timeout 120 $(BENCH_PROBE_BUILD)/bench

.PHONY: bench-probe bench-probe-bad bench-probe-build

bench-probe-build:
	@test -n "$(XCHECK_RTL)" -a -n "$(BENCH_FILES)" || { echo "no RTL or bench files listed in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(BENCH_PROBE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j 3 \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(BENCH_PROBE_BUILD)/obj --top-module rhm_engine_tb \
		-o ../bench tests/scan_cells.sv $(XCHECK_SRAM) $(XCHECK_RTL) $(BENCH_FILES) tb/rhm_tb_intake_probe.sv \
		> $(BENCH_PROBE_BUILD)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_PROBE_BUILD)/build.log; exit 1; }

# every run of the bench must pass with the probe
bench-probe: bench-probe-build
	@$(PYTHON) -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) \
		> $(BENCH_PROBE_BUILD)/runs.txt
	@test -s $(BENCH_PROBE_BUILD)/runs.txt
	@failed=0; while read -r args; do \
		log=$(BENCH_PROBE_BUILD)/$$(echo $$args | tr -d '+' | tr ' ' '_').log; \
		$(BENCH_PROBE) $$args +period_ns=1.25 > $$log 2>&1 < /dev/null; \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^ERROR\|BENCH FAIL' $$log; then \
			echo "ok   $$args: $$(grep -m1 '^intake FIFO peak' $$log)"; \
		else failed=1; echo "FAIL $$args"; grep -m 5 '^ERROR\|BENCH FAIL\|%Error' $$log; fi; \
	done < $(BENCH_PROBE_BUILD)/runs.txt; \
	test $$failed = 0

# miss throughput at the reset rate settings
# The run reports per-window figures and has no threshold of its own, only the
# bench's checks. It is kept out of the sign-off bench until its gate-level run
# time has been measured.
.PHONY: miss-window
miss-window: bench-probe-build
	@log=$(BENCH_PROBE_BUILD)/miss_window.log; \
	$(BENCH_PROBE) +test=miss_window +period_ns=1.25 $(MISS_WINDOW_ARGS) > $$log 2>&1 < /dev/null; \
	grep '^miss window\|^pair window\|^miss_window' $$log; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^ERROR\|BENCH FAIL' $$log; then \
		echo "miss-window passed"; \
	else grep -m 5 '^ERROR\|BENCH FAIL\|%Error' $$log; echo "miss-window failed"; exit 1; fi

# Each case must end without BENCH PASS and print every message its expect lines give.
bench-probe-bad: bench-probe-build
	@for case in tests/cases/bench_probe/*.args; do \
		log=$(BENCH_PROBE_BUILD)/$$(basename $$case .args).log; \
		$(BENCH_PROBE) $$(grep -v '^#' $$case) +period_ns=1.25 > $$log 2>&1 < /dev/null; \
		if grep -q '^BENCH PASS' $$log; then echo "FAIL $$case passed the bench"; exit 1; fi; \
		sed -n 's/^# expect: //p' $$case | while read -r expected; do \
			grep -qF -- "$$expected" $$log || { echo "FAIL $$case was not rejected for $$expected"; exit 1; }; \
			echo "ok   $$case rejected: $$(grep -m1 -F -- "$$expected" $$log)"; \
		done || exit 1; \
	done
