MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -O2 -mcx16 -std=gnu11
MODELS := erj_messages erj_lane_pipeline

# the message model ends in a drained state, the pipeline model idles there
DEADLOCK_erj_messages := stuck
DEADLOCK_erj_lane_pipeline := stuttering

.PHONY: model model-faults model-reference model-test

# build one verifier: model file, output name, deadlock mode
define model_build
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(3) $(1) --output $(MODEL_BUILD)/$(2).c
	$(CC) $(MODEL_CFLAGS) $(MODEL_BUILD)/$(2).c -o $(MODEL_BUILD)/$(2) -lpthread

endef

define model_run
	$(call model_build,$(MODEL_DIR)/$(1).m,$(1),$(DEADLOCK_$(1)))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -60 $(MODEL_BUILD)/$(1).log; false; }
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
	grep "states, " $(MODEL_BUILD)/$(1).log

endef

model:
	$(foreach name,$(MODELS),$(call model_run,$(name)))

# each fault sets one design rule wrong and must be caught with the given message
define model_fault
	mkdir -p $(MODEL_BUILD)
	sed 's/^  $(2): .*;/  $(2): $(3);/' $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/fault_$(2).m
	grep -q '^  $(2): $(3);' $(MODEL_BUILD)/fault_$(2).m
	$(call model_build,$(MODEL_BUILD)/fault_$(2).m,fault_$(2),$(DEADLOCK_$(1)))
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/fault_$(2) > $(MODEL_BUILD)/fault_$(2).log 2>&1
	grep -q "$(4)" $(MODEL_BUILD)/fault_$(2).log
	@echo "fault $(2)=$(3) caught: $(4)"

endef

model-faults:
	$(call model_fault,erj_messages,INTAKE_HOLDS_AHEAD,false,deadlock)
	$(call model_fault,erj_messages,QUIET_CYCLES,1,cell from before the reset taken)
	$(call model_fault,erj_messages,ENABLE_WAITS_FOR_CREDITS,false,receiver never overrun)
	$(call model_fault,erj_messages,BEHIND_FROM,4,live header never looks stale)
	$(call model_fault,erj_lane_pipeline,VALID_WHEN_IN_SRAM,false,read of a row whose beat waits in a queue)
	$(call model_fault,erj_lane_pipeline,QUEUE_DRAINS_FIRST,false,read of a row whose beat waits in a queue)
	$(call model_fault,erj_lane_pipeline,HEAD_WAITS_FOR_FETCH,false,deadlock)
	$(call model_fault,erj_lane_pipeline,SLOT_VALID_WHEN_IN_SRAM,false,read of an empty slot)

model-test:
	cd $(MODEL_DIR) && python3 test_erj_ref.py

model-reference:
	cd $(MODEL_DIR) && python3 gen_reference.py
