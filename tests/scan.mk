# scan shift
# Every chain of the newest stitched database is shifted with scan_en high and
# both clocks at 10 ns, in Verilator on the netlist written from the database.
# The chains are relinked in leaf order after the tree, so only 4_cts.odb and
# later databases carry the chains of the layout.
SCAN_BUILD ?= $(FLOW_BUILD)/scan_shift
ifndef SCAN_ODB
SCAN_STAGES := 6_final 5_route 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_place 3_3_place_gp
SCAN_ODB := $(firstword $(shell ls -t $(wildcard $(patsubst %,$(FLOW_RESULTS)/%.odb,$(SCAN_STAGES))) 2>/dev/null))
endif
SCAN_SHIFT = taskset -c $(FLOW_CPUS) $(PYTHON) scripts/scan_shift.py --jobs $(NUM_CORES)

.PHONY: scan-shift scan-shift-bad

scan-shift:
	@test -n "$(SCAN_ODB)" || { echo "FAIL no stitched database in $(FLOW_RESULTS)"; exit 1; }
	$(SCAN_SHIFT) --odb $(SCAN_ODB) --out $(SCAN_BUILD)/shift

# Each case must fail on the one chain that it spoils: a wrong parity expected
# of chain 3 (on the model of scan-shift), and chain 11 with its first flop cut out.
scan-shift-bad:
	@test -n "$(SCAN_ODB)" || { echo "FAIL no stitched database in $(FLOW_RESULTS)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@for case in "parity shift 3 --flip-parity 3" "link link 11 --break-chain 11"; do \
		set -- $$case; name=$$1; folder=$$2; chain=$$3; shift 3; \
		log=$(SCAN_BUILD)/$$name.log; \
		if $(SCAN_SHIFT) --odb $(SCAN_ODB) --out $(SCAN_BUILD)/$$folder "$$@" > $$log 2>&1; then \
			echo "FAIL $$name case passed the scan shift"; exit 1; \
		elif ! grep -q "^FAIL chain $$chain: " $$log || [ "$$(grep -c '^FAIL' $$log)" != 1 ]; then \
			echo "FAIL $$name case was not rejected for chain $$chain alone"; grep '^FAIL' $$log; exit 1; \
		else echo "ok   $$name case rejected: $$(grep -m1 '^FAIL' $$log)"; fi; \
	done
