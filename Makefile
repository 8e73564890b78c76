# Ashikaga-RLB build. Every target runs from the repository root.

SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVELS := rlb_port rlb_top

.PHONY: all test ci bench early-port early-top signoff handoff clean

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

# BANK POWER VIEW
# The top's sign-off counts each bank at the plan's 2 mW through a view of the bank with no
# power of its own.
BANK_POWER_VIEW := build/views/fakeregfile_128x64_power.lib

$(BANK_POWER_VIEW): scripts/bank_power_view.py
	mkdir -p $(@D)
	python3 scripts/bank_power_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib fakeregfile_128x64 $@

# CONSTRAINTS BEFORE ROUTING
# Each level is judged on its placed layout.
early-port: build/flow-rlb_port/placed.odb
	signoff run signoff/rlb_port.toml -j 4 --early build/flow-rlb_port/placed.def --out build/signoff-early/rlb_port

# The top's early run reads the partition's placed views, so CI needs no routed partition.
PORT_PLACED_VIEWS := -D port_lef=build/flow-rlb_port/rlb_port_placed.lef \
  -D port_slow=build/flow-rlb_port/rlb_port_placed_SS.lib \
  -D port_typical=build/flow-rlb_port/rlb_port_placed_TT.lib \
  -D port_fast=build/flow-rlb_port/rlb_port_placed_FF.lib

early-top: build/flow-rlb_top/placed.odb build/flow-rlb_port/rlb_port_placed_FF.lib $(BANK_POWER_VIEW)
	signoff run signoff/rlb_top.toml -j 4 $(PORT_PLACED_VIEWS) --early build/flow-rlb_top/placed.def --out build/signoff-early/rlb_top

# WHOLE SIGN-OFF
# Both levels from the checkout to GDS and their views, then the whole sign-off of the
# partition and of the top, then the project's own checks. Every step runs, and the target
# fails at the end if any of them failed.
signoff: route-port gds-port views-port route-top gds-top $(BANK_POWER_VIEW)
	status=0; \
	signoff run signoff/rlb_port.toml -j 4 || status=1; \
	signoff run signoff/rlb_top.toml -j 4 || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract, a timing view per corner, netlist, parasitics and the constraints of both
# modes, for each level.
HANDOFF := build/handoff
CORNERS := slow typical fast

handoff: gds-port views-port gds-top views-top
	rm -rf $(HANDOFF)
	for level in rlb_port rlb_top; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/flow-$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp build/flow-$$level/$$level.lef $(HANDOFF)/$$level/$$level.lef; \
	  cp build/flow-$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp build/flow-$$level/final.spef $(HANDOFF)/$$level/$$level.spef; \
	  for corner in $(CORNERS); do \
	    cp build/flow-$$level/$${level}_$$corner.lib $(HANDOFF)/$$level/; \
	  done; \
	  for mode in func shift; do \
	    cp constraints/$$level.$$mode.sdc $(HANDOFF)/$$level/; \
	  done; \
	done
	ls -l $(HANDOFF)/*

# PROTOCOL MODELS, OUTSIDE CI
include model/murphi/model.mk

clean:
	rm -rf build/*
