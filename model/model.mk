# PROTOCOL MODELS
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4

# The per-tag form of the shootdown tag wait is the same model with one
# constant changed.
TAG_MODEL_PER_TAG := $(MODEL_BUILD)/shootdown_tags_per_tag.m

MODEL_VARIANTS := \
  model/exchange_protocol.m:ACKS_BEFORE_READS \
  model/exchange_protocol.m:HAZARD_CHECK \
  model/exchange_protocol.m:READS_AFTER_DRAIN_START \
  model/scoreboard_pipeline.m:FORWARD_THIRD_WRITE \
  model/scoreboard_pipeline.m:READ_DONE_BEFORE_RESPONSES \
  model/scoreboard_pipeline.m:FORWARD_FULL_ROW \
  model/scoreboard_pipeline.m:WRITE_ONE_FILE \
  model/scoreboard_pipeline.m:SELECT_AFTER_READ \
  model/scoreboard_pipeline.m:WRITTEN_AT_GRANT \
  model/shootdown_tags.m:TAG_WAIT \
  model/shootdown_tags.m:WAIT_IDLE_ENTRY \
  model/shootdown_tags.m:WATCH_FROM_READ \
  model/shootdown_tags.m:TAG_FROM_COUNT \
  model/shootdown_tags.m:NEWEST_IS_SENT \
  model/shootdown_tags.m:ENTRY_AT_FIRST_REQUEST \
  model/shootdown_tags.m:WATCH_SECOND_ACK \
  $(TAG_MODEL_PER_TAG):RELEASE_AT_COUNT

.PHONY: model model-variants

model: $(TAG_MODEL_PER_TAG)
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh model/exchange_protocol.m
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh model/scoreboard_pipeline.m
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh model/shootdown_tags.m
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) model/check.sh $(TAG_MODEL_PER_TAG)

model-variants: $(TAG_MODEL_PER_TAG)
	@for variant in $(MODEL_VARIANTS); do \
	  MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) \
	    model/check.sh $${variant%%:*} $${variant#*:} || exit 1; \
	done

$(TAG_MODEL_PER_TAG): model/shootdown_tags.m
	mkdir -p $(@D)
	sed 's/^  WAIT_ON_ENTRY : true;/  WAIT_ON_ENTRY : false;/' $< > $@
	grep -q '^  WAIT_ON_ENTRY : false;' $@
