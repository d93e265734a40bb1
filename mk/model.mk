# Protocol models

MODEL_RUN = bash model/run_model.sh
MESSAGES_MODEL = model/messages.m
LANE_MODEL = model/lane_pipeline.m

.PHONY: model model-broken

model:
	$(MODEL_RUN) pass messages_reset $(MESSAGES_MODEL)
	$(MODEL_RUN) pass messages_pages $(MESSAGES_MODEL) PAGE_COUNT=2 RESET_LIMIT=0
	$(MODEL_RUN) pass lane_error $(LANE_MODEL)
	$(MODEL_RUN) pass lane_mrst $(LANE_MODEL) ERROR_LIMIT=0 MRESET_LIMIT=1
	@echo "model: all four runs passed"

# Run each model once with each broken rule and expect an error
model-broken:
	@for rule in 1 2 3 4 5 6 7 8; do \
	  $(MODEL_RUN) fail messages_broken$$rule $(MESSAGES_MODEL) BROKEN_RULE=$$rule || exit 1; \
	done
	@for rule in 1 2 3 4 6 7; do \
	  $(MODEL_RUN) fail lane_broken$$rule $(LANE_MODEL) BROKEN_RULE=$$rule || exit 1; \
	done
	$(MODEL_RUN) fail lane_broken5 $(LANE_MODEL) BROKEN_RULE=5 ERROR_LIMIT=0 MRESET_LIMIT=1
	@echo "model-broken: every broken rule was caught"
