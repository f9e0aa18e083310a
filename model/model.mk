# PROTOCOL MODELS
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4

MODEL_VARIANTS := \
  exchange_protocol:ACKS_BEFORE_READS \
  exchange_protocol:HAZARD_CHECK \
  exchange_protocol:READS_AFTER_DRAIN_START \
  scoreboard_pipeline:FORWARD_THIRD_WRITE \
  scoreboard_pipeline:READ_DONE_BEFORE_RESPONSES

.PHONY: model model-variants

model:
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh model/exchange_protocol.m
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh model/scoreboard_pipeline.m

model-variants:
	@for variant in $(MODEL_VARIANTS); do \
	  MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) \
	    model/check.sh model/$${variant%%:*}.m $${variant#*:} || exit 1; \
	done
