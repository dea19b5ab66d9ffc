SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/rhm_engine.toml

.PHONY: all ci test bench signoff model lint gds views

all: place

test: ci

-include rtl/rtl.mk
-include model/model.mk
-include flow/flow.mk
-include flow/views.mk
-include tests/tests.mk
-include tests/scan.mk

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

gds: $(FLOW_RESULTS)/6_final.gds

views: handoff

# sign-off
# The command's verdict and each of the project's own checks are run in turn,
# and the target fails if any of them failed. The floorplan is judged on the
# legalized placement, and the Vt mix and the scan shift on the final database,
# whose chains were put in leaf order after the tree. The skew is read with the
# final database's extracted parasitics, and each hand-off view is checked
# against the database and netlist it came from.
SIGNOFF_CHECKS := reset-xcheck vt-mix floorplan-check scan-shift rule-targets clock-skew views-check
signoff: gds views
	@passed=0; failed=0; \
	echo "== signoff"; \
	if taskset -c $(FLOW_CPUS) signoff run $(CONFIG) -j $(NUM_CORES) --out build/signoff/full --record; then \
		passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step signoff failed"; fi; \
	for step in $(SIGNOFF_CHECKS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step CHECK_ODB=$(FLOW_RESULTS)/3_place.odb VT_ODB=$(FLOW_RESULTS)/6_final.odb \
			SCAN_ODB=$(FLOW_RESULTS)/6_final.odb SPEF="slow=$(FLOW_RESULTS)/6_final_slow.spef fast=$(FLOW_RESULTS)/6_final_fast.spef"; then \
			passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
