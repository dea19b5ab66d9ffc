MODEL_BUILD := build/model
MODEL_PROTOCOL := model/protocol
MODEL_TIMEOUT := 300
MODEL_THREADS := 4
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off

# flow size of the message model: two subchannels, queues, no reset
MODEL_FLOW_SIZE := -e 's/^  COUNTERS: 2;/  COUNTERS: 1;/' \
	-e 's/^  SUBCHANNELS: 1;/  SUBCHANNELS: 2;/' \
	-e 's/^  QUEUES: false;/  QUEUES: true;/' \
	-e 's/^  RESETS: 1;/  RESETS: 0;/'

# engine activates on line 1 only, which always hits once installed; the
# hold model's earlier forms below are judged at that size
MODEL_ENGINE_HITS := -e 's/^  ENGINE_MISSES: true;/  ENGINE_MISSES: false;/'

# fill credit taken when the fill request is loaded, the earlier rule
MODEL_CREDIT_AT_LOAD := -e 's/^  CREDIT_AT_ALLOCATION: true;/  CREDIT_AT_ALLOCATION: false;/'

# crowded banks updating without the credit instead of spilling, the rule
# under which the waits below were found; a spill ends each of them
MODEL_NO_SPILL := -e 's/^  SPILL: true;/  SPILL: false;/'

# $(1) name, $(2) source, $(3) sed arguments
define model_source
	sed $(3) $(2) > $(MODEL_BUILD)/$(1).m
	test "$$(diff $(2) $(MODEL_BUILD)/$(1).m | grep -c '^>')" = "$(words $(filter -e,$(3)))"
endef

# $(1) name, $(2) further rumur options
define model_build
	rumur $(RUMUR_FLAGS) $(2) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# $(1) name
define model_pass
	$(call model_build,$(1))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
		|| { tail -n 60 $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
	@echo "$(1): $$(grep -E '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*//')"
endef

# $(1) name, $(2) message the checker must report, $(3) further rumur options
define model_fail
	$(call model_build,$(1),$(3))
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -q "$(2)" $(MODEL_BUILD)/$(1).log
	@echo "$(1): $(2)"
endef

.PHONY: model model-hold model-tools model-counterexamples

model-tools:
	command -v rumur > /dev/null || { apt-get update -q && apt-get install -y rumur; }
	command -v rumur cc timeout > /dev/null

model: model-tools
	mkdir -p $(MODEL_BUILD)
	cp $(MODEL_PROTOCOL)/messages.m $(MODEL_PROTOCOL)/pipeline.m $(MODEL_PROTOCOL)/hold.m $(MODEL_BUILD)/
	$(call model_source,messages_flow,$(MODEL_PROTOCOL)/messages.m,$(MODEL_FLOW_SIZE))
	$(call model_pass,messages)
	$(call model_pass,messages_flow)
	$(call model_pass,pipeline)
	$(call model_source,hold_engine_hits,$(MODEL_PROTOCOL)/hold.m,$(MODEL_ENGINE_HITS))
	$(call model_pass,hold_engine_hits)
	$(call model_pass,hold)

# the hold model alone, as make model runs it
model-hold: model-tools
	mkdir -p $(MODEL_BUILD)
	cp $(MODEL_PROTOCOL)/hold.m $(MODEL_BUILD)/
	$(call model_source,hold_engine_hits,$(MODEL_PROTOCOL)/hold.m,$(MODEL_ENGINE_HITS))
	$(call model_pass,hold_engine_hits)
	$(call model_pass,hold)

model-counterexamples: model-tools
	mkdir -p $(MODEL_BUILD)
	$(call model_source,victim_at_q,$(MODEL_PROTOCOL)/messages.m,-e 's/^  VICTIM_AT_U: true;/  VICTIM_AT_U: false;/')
	$(call model_fail,victim_at_q,fill overtakes a writeback of its line)
	$(call model_source,buffer_32,$(MODEL_PROTOCOL)/messages.m,$(MODEL_FLOW_SIZE) -e 's/^  BUFFER_DEPTH: .*/  BUFFER_DEPTH: BUFFER_HOLD + SUBCHANNELS * LATE;/')
	$(call model_fail,buffer_32,input buffer overflow)
	$(call model_source,queue_16,$(MODEL_PROTOCOL)/messages.m,$(MODEL_FLOW_SIZE) -e 's/^  QUEUE_DEPTH: .*/  QUEUE_DEPTH: QUEUE_LIMIT + LATE;/')
	$(call model_fail,queue_16,crossing raised at X finds the queue full)
	$(call model_source,short_drain,$(MODEL_PROTOCOL)/messages.m,-e 's/^  DRAIN_COVERS_FILLS: true;/  DRAIN_COVERS_FILLS: false;/')
	$(call model_fail,short_drain,a fill in flight belongs to an entry that awaits it)
	$(call model_source,install_merge,$(MODEL_PROTOCOL)/pipeline.m,-e 's/^  MERGES_UNTIL_START: true;/  MERGES_UNTIL_START: false;/')
	$(call model_fail,install_merge,count differs from the reference)
	$(call model_source,double_merge,$(MODEL_PROTOCOL)/pipeline.m,-e 's/^  X_YIELDS_TO_BANK_MERGE: true;/  X_YIELDS_TO_BANK_MERGE: false;/')
	$(call model_fail,double_merge,crossing raised twice)
	$(call model_source,engine_held,$(MODEL_PROTOCOL)/hold.m,$(MODEL_ENGINE_HITS) -e 's/^  ENGINE_ACTIVATES_IGNORE_HOLD: true;/  ENGINE_ACTIVATES_IGNORE_HOLD: false;/')
	$(call model_fail,engine_held,deadlock)
	$(call model_source,no_starved_mark,$(MODEL_PROTOCOL)/hold.m,$(MODEL_ENGINE_HITS) -e 's/^  STARVED_MARK: true;/  STARVED_MARK: false;/')
	$(call model_fail,no_starved_mark,an install waits while updates take the queue,--deadlock-detection off)
	$(call model_source,credit_at_accept,$(MODEL_PROTOCOL)/hold.m,$(MODEL_ENGINE_HITS) $(MODEL_CREDIT_AT_LOAD) -e 's/^  CREDIT_COUNTS_REQUEST: true;/  CREDIT_COUNTS_REQUEST: false;/')
	$(call model_fail,credit_at_accept,intake FIFO overflow,--deadlock-detection off)
	$(call model_source,install_priority,$(MODEL_PROTOCOL)/hold.m,$(MODEL_ENGINE_HITS) $(MODEL_NO_SPILL) -e 's/^  UPDATES_WHILE_INSTALL_WAITS: true;/  UPDATES_WHILE_INSTALL_WAITS: false;/')
	$(call model_fail,install_priority,deadlock)
	$(call model_source,mark_without_room,$(MODEL_PROTOCOL)/hold.m,$(MODEL_ENGINE_HITS) $(MODEL_NO_SPILL) -e 's/^  MARK_NEEDS_WRITEBACK_ROOM: true;/  MARK_NEEDS_WRITEBACK_ROOM: false;/')
	$(call model_fail,mark_without_room,deadlock)
	$(call model_source,credit_at_load,$(MODEL_PROTOCOL)/hold.m,$(MODEL_ENGINE_HITS) $(MODEL_CREDIT_AT_LOAD))
	$(call model_fail,credit_at_load,deadlock)
	$(call model_source,crowded_exempt,$(MODEL_PROTOCOL)/hold.m,-e 's/^  SPILL: true;/  SPILL: false;/')
	$(call model_fail,crowded_exempt,intake FIFO overflow,--deadlock-detection off)
