# Murphi models of the frequency switch and the picker

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

.PHONY: model model-tools

# Install the checker from the Debian package where it is missing
model-tools:
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

model: model-tools
	MODEL_THREADS=$(MODEL_THREADS) MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) bash $(MODEL_DIR)/run.sh
