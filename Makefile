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

# The top's early run reads the partition's placed views, so CI needs no routed partition.
PORT_PLACED_VIEWS := -D port_lef=build/flow-rlb_port/rlb_port_placed.lef \
  -D port_slow=build/flow-rlb_port/rlb_port_placed_SS.lib \
  -D port_typical=build/flow-rlb_port/rlb_port_placed_TT.lib \
  -D port_fast=build/flow-rlb_port/rlb_port_placed_FF.lib

early-top: build/flow-rlb_top/placed.odb build/flow-rlb_port/rlb_port_placed_FF.lib
	signoff run signoff/rlb_top.toml -j 4 $(PORT_PLACED_VIEWS) --early build/flow-rlb_top/placed.def --out build/signoff-early/rlb_top

# PROTOCOL MODELS, OUTSIDE CI
include model/murphi/model.mk

clean:
	rm -rf build/*
