# Protocol models

MODEL_DIR := model/murphi
MODEL_OUT ?= $(BUILD)/model
MODEL_RUN := MODEL_BUILD=$(MODEL_OUT) MODEL_THREADS=$(THREADS) bash $(MODEL_DIR)/check.sh
MODEL_MESSAGES := $(MODEL_DIR)/bank_messages.m
MODEL_PIPELINE := $(MODEL_DIR)/bank_pipeline.m

# three parked entries, without core reset, parity errors and stray fills
MODEL_PARKED3 := PARKED=3 SLOTS=5 RESETS=0 ERRORS=0 STRAYS=0

.PHONY: model

# Check both models, then each mutation, which must fail with its own error.
model:
	@failed=0; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages pass || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_parked3 pass $(MODEL_PARKED3) || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline pass || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_close_wait pass CLOSE_RULE=1 || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_plan_rules "merge into a closed group" CLOSE_RULE=0 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fault1 "lookup overtakes an older request" FAULT=1 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fault2 "older than an applied update" FAULT=2 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fault3 "page in two ways" FAULT=3 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fault4 "older than an applied update" FAULT=4 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fault5 "older than an applied update" FAULT=5 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fault6 "older than an applied update" FAULT=6 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fault7 "deadlock" FAULT=7 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fault8 "drain outlasts its bound" FAULT=8 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fault9 "older than an applied update" FAULT=9 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fault10 "request stuck behind the other port" FAULT=10 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fault11 "release overtakes the other port without a pass" FAULT=11 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fault12 "release overtakes an older request of its port" FAULT=12 || failed=1; \
	$(MODEL_RUN) $(MODEL_MESSAGES) messages_fault13 "release overtakes the other port without a pass" $(MODEL_PARKED3) FAULT=13 || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_fault1 "two groups for one page" FAULT=1 || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_fault2 "older than an applied update" FAULT=2 || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_fault3 "older than an applied update" FAULT=3 || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_fault4 "older than an applied update" FAULT=4 || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_fault5 "older than an applied update" FAULT=5 || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_fault6 "every request answered" FAULT=6 UPDATES=1 || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_fault7 "overflow" FAULT=7 || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_fault8 "drain outlasts its bound" FAULT=8 || failed=1; \
	$(MODEL_RUN) $(MODEL_PIPELINE) pipeline_fault9 "drain outlasts its bound" FAULT=9 || failed=1; \
	if [ $$failed -ne 0 ]; then echo "model: FAIL"; exit 1; fi; \
	echo "model: PASS"
