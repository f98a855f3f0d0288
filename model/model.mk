# Model checks of the store queue protocol (outside CI)

MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model
model:
	$(MODEL_DIR)run.sh
