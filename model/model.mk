# Murphi models of the counter cache

MODEL_OUT ?= $(BUILD)/model
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 600
MODEL_MEMORY ?= 6000
MODEL_CHECK = MODEL_OUT=$(MODEL_OUT) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) \
  MODEL_MEMORY=$(MODEL_MEMORY) bash model/check_model.sh

MESSAGE_RULES := FILL_HOLD TRACK_FROM_BANKS VICTIM_BEFORE_INSTALL MERGE_WAIT HALT_ABANDONS_FILL HALT_KEEPS_FILL_BEATS ZERO_ON_ID_REUSE
PIPELINE_RULES := SAME_BLOCK_STALL BANK_STALL CREDIT_CHECK OPEN_AHEAD_CHECK FILL_IN_BUFFER REPLAY_AFTER_INSTALL \
  PREFETCH_REREAD+KEEP_MATCHING

.PHONY: model model-messages model-pipeline model-rules

model: model-messages model-pipeline model-rules

model-messages:
	$(MODEL_CHECK) model/counter_messages.m stuck

# The second run checks progress, which rumur proves on one thread, with fewer requests
model-pipeline:
	$(MODEL_CHECK) model/counter_pipeline.m off
	$(MODEL_CHECK) model/counter_pipeline.m off "" "PROGRESS_CHECK=1 REQUESTS=3"

# Each model must fail once one of its rules is taken out, or a pair joined by +
model-rules:
	@for rule in $(MESSAGE_RULES); do \
	  $(MODEL_CHECK) model/counter_messages.m stuck $$rule || exit 1; \
	done
	@for rule in $(PIPELINE_RULES); do \
	  $(MODEL_CHECK) model/counter_pipeline.m off $$rule || exit 1; \
	done
