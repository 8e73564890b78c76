# Ashikaga-RLB build. Every target runs from the repository root.

SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVELS := rlb_port rlb_top

.PHONY: all test ci bench early-port early-top clean

all: test

include tools/tools.mk
-include tools/flow.mk
-include tools/checks.mk

# CHECKS RUN ON EVERY LANDING
test ci:
	bash scripts/ci_steps.sh

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j 4 --only lock,design,bench --out build/signoff-bench/$$level || exit 1; \
	done

# CONSTRAINTS BEFORE ROUTING
# Each level is judged on its placed layout.
early-port: build/flow-rlb_port/placed.odb
	signoff run signoff/rlb_port.toml -j 4 --early build/flow-rlb_port/placed.def --out build/signoff-early/rlb_port

early-top: build/flow-rlb_top/placed.odb
	signoff run signoff/rlb_top.toml -j 4 --early build/flow-rlb_top/placed.def --out build/signoff-early/rlb_top

# PROTOCOL MODELS, OUTSIDE CI
include model/murphi/model.mk

clean:
	rm -rf build/*
