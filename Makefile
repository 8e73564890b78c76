# Ashikaga-RLB build. Every target runs from the repository root.

SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVELS := rlb_port rlb_top

.PHONY: all test ci bench clean

all: test

include tools/tools.mk
-include tools/flow.mk

# CHECKS RUN ON EVERY LANDING
test ci:
	bash scripts/ci_steps.sh

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff-bench/$$level || exit 1; \
	done

# PROTOCOL MODELS, OUTSIDE CI
include model/murphi/model.mk

clean:
	rm -rf build/*
