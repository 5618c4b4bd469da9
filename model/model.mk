# Write-queue bound and the Murphi models of the map bank and the dwell buffer

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
RUMUR_FLAGS ?= --threads $(MODEL_THREADS) --value-type int32_t
MODEL_CFLAGS ?= -O2 -mcx16
MURPHI_MODELS := map_bank dwell_queues
BROKEN_MODELS := map_bank_two_forward dwell_queues_ready_early
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MURPHI_MODELS) $(BROKEN_MODELS))

MODEL_VARIANT = python3 -c 'import sys; text = open(sys.argv[1]).read(); assert sys.argv[2] in text; sys.stdout.write(text.replace(sys.argv[2], sys.argv[3]))'
MODEL_SUMMARY = python3 -c 'import sys; print(sys.argv[2] + ":", *[l.strip() for l in open(sys.argv[1]) if any(w in l for w in ("states,", "error(s)", "failed", "undefined", "No error"))])'

.PHONY: model model-queue model-murphi model-broken
.SECONDARY: $(addsuffix .c,$(MODEL_VERIFIERS)) $(addsuffix .m,$(addprefix $(MODEL_BUILD)/,$(BROKEN_MODELS)))

model: model-queue model-murphi model-broken

model-queue:
	python3 model/queue_bound.py

model-murphi: $(addprefix $(MODEL_BUILD)/,$(MURPHI_MODELS))
	$(MODEL_BUILD)/map_bank > $(MODEL_BUILD)/map_bank.log
	@$(MODEL_SUMMARY) $(MODEL_BUILD)/map_bank.log map_bank
	$(MODEL_BUILD)/dwell_queues > $(MODEL_BUILD)/dwell_queues.log
	@$(MODEL_SUMMARY) $(MODEL_BUILD)/dwell_queues.log dwell_queues

# Each variant breaks one rule of the plan, so its verifier must report an error
model-broken: $(addprefix $(MODEL_BUILD)/,$(BROKEN_MODELS))
	! $(MODEL_BUILD)/map_bank_two_forward > $(MODEL_BUILD)/map_bank_two_forward.log
	@$(MODEL_SUMMARY) $(MODEL_BUILD)/map_bank_two_forward.log map_bank_two_forward
	! $(MODEL_BUILD)/dwell_queues_ready_early > $(MODEL_BUILD)/dwell_queues_ready_early.log
	@$(MODEL_SUMMARY) $(MODEL_BUILD)/dwell_queues_ready_early.log dwell_queues_ready_early

$(MODEL_BUILD)/map_bank_two_forward.m: model/murphi/map_bank.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_VARIANT) $< "FORWARD_DEPTH: 3;" "FORWARD_DEPTH: 2;" > $@

$(MODEL_BUILD)/dwell_queues_ready_early.m: model/murphi/dwell_queues.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_VARIANT) $< "READY_WAITS_FOR_READ: true;" "READY_WAITS_FOR_READ: false;" > $@

# One thread keeps the search breadth-first, so the counterexample is a shortest one
$(addsuffix .c,$(addprefix $(MODEL_BUILD)/,$(BROKEN_MODELS))): RUMUR_FLAGS := --threads 1 --value-type int32_t

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread
