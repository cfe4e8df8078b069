# Murphi models of the frequency switch and the picker

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

.PHONY: model

model:
	MODEL_THREADS=$(MODEL_THREADS) MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) bash $(MODEL_DIR)/run.sh
