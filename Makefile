# Ashikaga-RLB build. Every target runs from the repository root.

SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVELS := rlb_port rlb_top

# The ASAP7 platform of OpenROAD-flow-scripts. The machine's environment names it; where it
# doesn't, as in a shell started empty, it is taken from its place on this machine.
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test ci bench early-port early-top signoff handoff clean

all: test

include tools/tools.mk
-include tools/flow.mk
-include tools/checks.mk

# CHECKS RUN ON EVERY LANDING
test ci:
	bash scripts/ci_steps.sh

# Each level's bench at both grades
CONFIGURATIONS := rlb_port rlb_port_1125 rlb_top rlb_top_1125

bench:
	for configuration in $(CONFIGURATIONS); do \
	  signoff run signoff/$$configuration.toml -j 4 --only lock,design,bench --out build/signoff-bench/$$configuration || exit 1; \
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
# Each level's placed layout against the constraints of both grades
early-port: build/flow-rlb_port/placed.odb
	for configuration in rlb_port rlb_port_1125; do \
	  signoff run signoff/$$configuration.toml -j 4 --early build/flow-rlb_port/placed.def --out build/signoff-early/$$configuration || exit 1; \
	done

# The top's early run reads the partition's placed views, so CI needs no routed partition.
PORT_PLACED_VIEWS := -D port_lef=build/flow-rlb_port/rlb_port_placed.lef \
  -D port_slow=build/flow-rlb_port/rlb_port_placed_SS.lib \
  -D port_typical=build/flow-rlb_port/rlb_port_placed_TT.lib \
  -D port_fast=build/flow-rlb_port/rlb_port_placed_FF.lib

early-top: build/flow-rlb_top/placed.odb build/flow-rlb_port/rlb_port_placed_FF.lib $(BANK_POWER_VIEW)
	for configuration in rlb_top rlb_top_1125; do \
	  signoff run signoff/$$configuration.toml -j 4 $(PORT_PLACED_VIEWS) --early build/flow-rlb_top/placed.def --out build/signoff-early/$$configuration || exit 1; \
	done

# WHOLE SIGN-OFF
# Both levels from the checkout to GDS and their views, then the whole sign-off of each
# layout at the specification's 1.0625 GHz and at the 1.125 GHz grade, then the project's
# own checks at both grades. Every step runs, and the target fails at the end if any of
# them failed. SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: route-port gds-port views-port route-top gds-top views-top $(BANK_POWER_VIEW)
	status=0; \
	for configuration in $(CONFIGURATIONS); do \
	  signoff run signoff/$$configuration.toml -j 4 $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract, a timing view per corner, netlist, parasitics and the constraints of both
# modes, for each level, with the partition's port budgets as a table and every crossing
# register pair of the flat timing at SS and FF. make handoff brings the layouts, views and
# flat timing up to date first. handoff-gather only gathers, from the folders named below,
# so that it can gather from copies too.
HANDOFF ?= build/handoff
HANDOFF_PORT ?= build/flow-rlb_port
HANDOFF_TOP ?= build/flow-rlb_top
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP)
HANDOFF_PAIRS ?= build/own-timing
TOP_LAYOUT := build/flow-rlb_top
GRADES := 1062 1125
HANDOFF_PORT_SDC ?= constraints
HANDOFF_TOP_SDC ?= constraints
CORNERS := slow typical fast
READBACK_THREADS := 2

.PHONY: handoff-gather handoff-readback handoff-bad

handoff: gds-port views-port gds-top views-top
	for grade in $(GRADES); do $(MAKE) --no-print-directory flat-sessions OWN_GRADE=$$grade || exit 1; done
	$(MAKE) --no-print-directory handoff-gather

# handoff_copy: source, destination
handoff_copy = if [ -s $(1) ]; then cp $(1) $(2); else echo "missing $(1)"; status=1; fi;

# handoff_stamp: stamp, the path that it names, the file handed over in its place
# A view is handed over only with the layout that it was made from.
handoff_stamp = if [ "$$(awk -v name="$(2)" '$$2 == name { print $$1 }' $(1))" != "$$(sha256sum < $(3) | cut -c1-64)" ]; then \
  faults+=("$(1) was made from another $(2) than $(3)"); fi;

handoff-gather:
	@rm -rf $(HANDOFF); mkdir -p $(HANDOFF)/rlb_port $(HANDOFF)/rlb_top; status=0; faults=(); \
	for level in rlb_port rlb_top; do \
	  layout=$$([ $$level = rlb_port ] && echo $(HANDOFF_PORT) || echo $(HANDOFF_TOP)); \
	  views=$$([ $$level = rlb_port ] && echo $(HANDOFF_PORT) || echo $(HANDOFF_TOP_VIEWS)); \
	  $(call handoff_copy,$$layout/final.gds,$(HANDOFF)/$$level/$$level.gds) \
	  $(call handoff_copy,$$layout/final.v,$(HANDOFF)/$$level/$$level.v) \
	  $(call handoff_copy,$$layout/final.spef,$(HANDOFF)/$$level/$$level.spef) \
	  $(call handoff_copy,$$views/$$level.lef,$(HANDOFF)/$$level/$$level.lef) \
	  for corner in $(CORNERS); do \
	    $(call handoff_copy,$$views/$${level}_$$corner.lib,$(HANDOFF)/$$level/) \
	  done; \
	  sdc=$$([ $$level = rlb_port ] && echo $(HANDOFF_PORT_SDC) || echo $(HANDOFF_TOP_SDC)); \
	  for mode in func shift; do \
	    $(call handoff_copy,$$sdc/$$level.$$mode.sdc,$(HANDOFF)/$$level/) \
	  done; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	$(call handoff_stamp,$(HANDOFF_PORT)/views.inputs,build/flow-rlb_port/final.odb,$(HANDOFF_PORT)/final.odb) \
	$(call handoff_stamp,$(HANDOFF_PORT)/gds.inputs,build/flow-rlb_port/final.def,$(HANDOFF_PORT)/final.def) \
	$(call handoff_stamp,$(HANDOFF_TOP_VIEWS)/views.inputs,$(TOP_LAYOUT)/final.odb,$(HANDOFF_TOP)/final.odb) \
	$(call handoff_stamp,$(HANDOFF_TOP_VIEWS)/views.inputs,build/flow-rlb_port/rlb_port.lef,$(HANDOFF_PORT)/rlb_port.lef) \
	$(call handoff_stamp,$(HANDOFF_TOP)/gds.inputs,$(TOP_LAYOUT)/final.def,$(HANDOFF_TOP)/final.def) \
	$(call handoff_stamp,$(HANDOFF_TOP)/gds.inputs,build/flow-rlb_port/final.gds,$(HANDOFF_PORT)/final.gds) \
	for mode in func shift; do \
	  $(call handoff_stamp,$(HANDOFF_PORT)/final.inputs,constraints/rlb_port.$$mode.sdc,$(HANDOFF_PORT_SDC)/rlb_port.$$mode.sdc) \
	  $(call handoff_stamp,$(HANDOFF_TOP)/final.inputs,constraints/rlb_top.$$mode.sdc,$(HANDOFF_TOP_SDC)/rlb_top.$$mode.sdc) \
	done; \
	for file in $(HANDOFF_PORT)/final.v $(HANDOFF_PORT)/final.spef $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef; do \
	  for scene in slow fast; do \
	    [ $(HANDOFF_PAIRS)/crossing_pairs_func_$$scene.tsv -nt $$file ] || \
	      faults+=("$(HANDOFF_PAIRS)/crossing_pairs_func_$$scene.tsv is older than $$file"); \
	  done; \
	done; \
	$(PYTHON) scripts/handoff.py budgets $(HANDOFF)/rlb_port/rlb_port.func.sdc $(HANDOFF)/rlb_port/rlb_port.shift.sdc \
	  --out $(HANDOFF)/rlb_port/rlb_port_budgets.tsv || exit 1; \
	$(PYTHON) scripts/own_timing.py pairs $(HANDOFF_PAIRS)/crossing_pairs_func_slow.tsv $(HANDOFF_PAIRS)/crossing_pairs_func_fast.tsv \
	  --out $(HANDOFF)/crossing_pairs.tsv > $(HANDOFF)/crossing_pairs_summary.txt || faults+=("crossing pairs over their targets"); \
	fault_options=(); for fault in "$${faults[@]}"; do fault_options+=(--fault "$$fault"); done; \
	$(PYTHON) scripts/handoff.py readme --dir $(HANDOFF) "$${fault_options[@]}" \
	  --source "rlb_port final layout" $(HANDOFF_PORT)/final.def --source "rlb_top final layout" $(HANDOFF_TOP)/final.def || exit 1; \
	ls -l $(HANDOFF) $(HANDOFF)/*/; \
	for fault in "$${faults[@]}"; do echo "handoff: $$fault"; done; \
	[ $${#faults[@]} -eq 0 ]

# READ-BACK
# A timing session of its own reads the hand-off back for each mode and corner: the top's
# netlist, parasitics and constraints, with the partitions linked from their abstract and
# that corner's timing view, two sessions side by side. A last session links the top's own
# abstract and timing views as one cell of an empty design.
READBACK_SCENES := func_slow shift_slow func_typical shift_typical func_fast shift_fast

# readback_session: part, output folder, hand-off folder, partition view, top view at FF,
# and a top SDC in place of the hand-off's
readback_session = READBACK=$(1) OUT_FILE=$(2)/readback_$(1).txt PLATFORM_DIR=$(PLATFORM_DIR) \
  PORT_LEF=$(3)/rlb_port/rlb_port.lef PORT_LIB=$(4) \
  TOP_NETLIST=$(3)/rlb_top/rlb_top.v TOP_SPEF=$(3)/rlb_top/rlb_top.spef \
  TOP_SDC=$(or $(6),$(3)/rlb_top/rlb_top.$(firstword $(subst _, ,$(1))).sdc) \
  TOP_LEF=$(3)/rlb_top/rlb_top.lef TOP_LIB_SLOW=$(3)/rlb_top/rlb_top_slow.lib \
  TOP_LIB_TYPICAL=$(3)/rlb_top/rlb_top_typical.lib TOP_LIB_FAST=$(5) \
  timeout 3600 $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/readback.tcl > $(2)/readback_$(1).log 2>&1

readback_scene = $(call readback_session,$(1),$(HANDOFF)/readback,$(HANDOFF),$(HANDOFF)/rlb_port/rlb_port_$(lastword $(subst _, ,$(1))).lib,$(HANDOFF)/rlb_top/rlb_top_fast.lib)

handoff-readback:
	@rm -rf $(HANDOFF)/readback $(HANDOFF)/readback.txt; mkdir -p $(HANDOFF)/readback; status=0; \
	$(foreach pair,slow typical fast, \
	  $(call readback_scene,func_$(pair)) & first=$$!; \
	  $(call readback_scene,shift_$(pair)) || status=1; \
	  wait $$first || status=1;) \
	$(call readback_scene,views) || status=1; \
	{ \
	  echo "Read-back of $(HANDOFF)"; echo; \
	  echo -e "mode\tcorner\tsetup worst (ps)\thold worst (ps)\tunconstrained endpoints\tbehind gates held open\tnot listed"; \
	  for scene in $(READBACK_SCENES); do \
	    grep -A1 "^mode" $(HANDOFF)/readback/readback_$$scene.txt | tail -1 | grep . || echo -e "$${scene/_/\t}\tno figures"; \
	  done; echo; \
	  for part in $(READBACK_SCENES) views; do \
	    if [ -s $(HANDOFF)/readback/readback_$$part.txt ]; then grep -v "^unconstrained, not listed" $(HANDOFF)/readback/readback_$$part.txt; \
	    else echo "READBACK FAIL $$part: no report, see $(HANDOFF)/readback/readback_$$part.log"; status=1; fi; \
	    echo; \
	  done; \
	} > $(HANDOFF)/readback.txt; \
	echo "READBACK $$([ $$status -eq 0 ] && echo PASS || echo FAIL)" >> $(HANDOFF)/readback.txt; \
	sed -n '1,10p' $(HANDOFF)/readback.txt; grep -h "^READBACK\|^fault" $(HANDOFF)/readback.txt; [ $$status -eq 0 ]

# Bad cases: a port budget line that the table cannot read, a missing partition timing view,
# a top timing view whose pins are not the abstract's, and a shift SDC without clk_phy3,
# whose unclocked endpoints sit behind no clock gate
handoff-bad:
	! $(PYTHON) scripts/handoff.py budgets tests/cases/rlb_port.budget_unparsed.sdc
	mkdir -p $(HANDOFF)-bad
	! $(call readback_session,func_fast,$(HANDOFF)-bad,$(HANDOFF),tests/cases/missing_rlb_port_fast.lib,$(HANDOFF)/rlb_top/rlb_top_fast.lib)
	grep -q "missing PORT_LIB" $(HANDOFF)-bad/readback_func_fast.txt
	! $(call readback_session,views,$(HANDOFF)-bad,$(HANDOFF),$(HANDOFF)/rlb_port/rlb_port_fast.lib,tests/cases/rlb_top_two_pins.lib)
	grep -q "abstract pins not in the view" $(HANDOFF)-bad/readback_views.txt
	! $(call readback_session,shift_fast,$(HANDOFF)-bad,$(HANDOFF),$(HANDOFF)/rlb_port/rlb_port_fast.lib,$(HANDOFF)/rlb_top/rlb_top_fast.lib,tests/cases/rlb_top.shift_no_phy3_clock.sdc)
	grep -q "^unconstrained, not listed: u_port3/phy_rx_data" $(HANDOFF)-bad/readback_shift_fast.txt
	grep -q "^unconstrained, not listed: phy3_clk " $(HANDOFF)-bad/readback_shift_fast.txt

# PROTOCOL MODELS, OUTSIDE CI
include model/murphi/model.mk

clean:
	rm -rf build/*
