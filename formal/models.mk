MODEL_BUILD ?= build/model

.PHONY: model model-broken

model:
	formal/run_models.sh $(MODEL_BUILD)

model-broken:
	formal/run_models.sh --broken $(MODEL_BUILD)/broken
