# Protocol models: each must pass, and each seeded fault below must fail with its own message

RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16
THREADS ?= 2
BUILD ?= $(abspath ../../build/models)

MODELS = messages lane

all: $(MODELS:%=run-%) faults

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS:%=run-%): run-%: $(BUILD)/%
	@echo "== $*"
	@$< --threads $(THREADS) > $(BUILD)/$*.log 2>&1 || { tail -n 60 $(BUILD)/$*.log; echo "FAIL $*"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$*.log || { echo "FAIL $*: no pass line"; exit 1; }
	@grep 'states,' $(BUILD)/$*.log

# Seeded faults: name, model, constants to set, message that the verifier must report
define fault
faults: fault-$(1)
fault-$(1): | $(BUILD)
	@echo "== fault $(1)"
	@sed $(foreach setting,$(3),-e 's/^  $(word 1,$(subst =, ,$(setting))): .*;/  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));/') $(2).m > $(BUILD)/fault-$(1).m
	@$(RUMUR) --quiet --deadlock-detection off --output $(BUILD)/fault-$(1).c $(BUILD)/fault-$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/fault-$(1) $(BUILD)/fault-$(1).c -lpthread
	@! $(BUILD)/fault-$(1) --threads $(THREADS) > $(BUILD)/fault-$(1).log 2>&1 || \
	  { echo "FAIL fault $(1): the model passed"; exit 1; }
	@grep -qF '$(4)' $(BUILD)/fault-$(1).log || \
	  { grep -A2 'error trace for' $(BUILD)/fault-$(1).log; echo "FAIL fault $(1): other message"; exit 1; }
	@echo "   failed as expected: $(4)"
endef

$(eval $(call fault,stale-ready,messages,READY_FLAGS=false,sample accepted between sb_replay and the end of a restore))
$(eval $(call fault,no-distributor-discard,messages,KILL_ON_ROLLBACK=false,slot presented to a slice that is not ready))
$(eval $(call fault,no-replay-after-reset,messages,REPLAY_AFTER_RESET=false,distributor slot count out of step with the buffer))
$(eval $(call fault,low-fifo-threshold,messages,ROUND_TRIP=4,result FIFO overflow))
$(eval $(call fault,ungated-copy,lane,COPY_GATE=false COPY_FLUSH=false,uncommitted word copied into the checkpoint))
$(eval $(call fault,short-gap,lane,GAP=6,committed word overwritten before it reached the checkpoint))
$(eval $(call fault,slow-verdict,lane,VERDICT_DELAY=7,committed word overwritten before it reached the checkpoint))
$(eval $(call fault,write-before-verdict,lane,VERDICT_DELAY=9,scratchpad overwritten before the verdict of the previous block))
$(eval $(call fault,port-collision,lane,GAP=1,port A and port B on one address in one cycle))

.PHONY: all faults $(MODELS:%=run-%)
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%
