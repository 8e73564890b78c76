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
# Both levels from the checkout to GDS and their views, then the whole sign-off of each of
# the four configurations, two at a time side by side (each level's two grades together, the
# partition before the tops that name its runs), then the project's own checks at both
# grades. Every step runs, and the target fails at the end if any of them failed.
# SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv. SIGNOFF_JOBS sets the
# cores of each run, four or eight; two runs of four side by side keep eight cores busy.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_LOGS := build/signoff-logs

# signoff_pair: two configurations, run side by side, each into its own log, whose end is
# shown; a missing or non-zero exit status fails
signoff_one = { start=$$(date +%s); signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  echo "$$? $$(($$(date +%s) - start))" > $(SIGNOFF_LOGS)/$(1).status; }
signoff_pair = rm -f $(SIGNOFF_LOGS)/$(1).status $(SIGNOFF_LOGS)/$(2).status; \
  $(call signoff_one,$(1)) & $(call signoff_one,$(2)); wait; \
  for configuration in $(1) $(2); do \
    tail -n 30 $(SIGNOFF_LOGS)/$$configuration.log; \
    read code seconds < $(SIGNOFF_LOGS)/$$configuration.status || code=missing; \
    echo "$$configuration: exit status $$code after $${seconds:-?} s"; [ "$$code" = 0 ] || status=1; \
  done;

signoff: route-port gds-port views-port route-top gds-top views-top $(BANK_POWER_VIEW)
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(call signoff_pair,rlb_port,rlb_port_1125) \
	$(call signoff_pair,rlb_top,rlb_top_1125) \
	$(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own-checks.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/own-checks.status; \
	tail -n 20 $(SIGNOFF_LOGS)/own-checks.log; \
	code=$$(cat $(SIGNOFF_LOGS)/own-checks.status 2>/dev/null); echo "own-checks: exit status $${code:-missing}"; \
	[ "$$code" = 0 ] || status=1; \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract, a timing view per corner, netlist and parasitics for each level, which
# serve both speed grades, and for each grade the constraints of both modes of each level,
# the partition's port budgets as a table and every crossing register pair of the flat
# timing at SS and FF. make handoff brings the layouts, views and flat timing of both grades
# up to date first. handoff-gather only gathers, from the folders named below, so that it
# can gather from copies too. The crossing pairs of a grade lie in HANDOFF_PAIRS-GRADE,
# where the flat sessions of that grade write them.
HANDOFF ?= build/handoff
HANDOFF_PORT ?= build/flow-rlb_port
HANDOFF_TOP ?= build/flow-rlb_top
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP)
HANDOFF_PAIRS ?= build/own-timing
TOP_LAYOUT ?= build/flow-rlb_top
HANDOFF_SPARES_TAKEN ?=
GRADES := 1062 1125
HANDOFF_PORT_SDC ?= constraints
HANDOFF_TOP_SDC ?= constraints
CORNERS := slow typical fast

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

# Each SDC is handed over once per grade, with the grade's values written in, so that it
# needs no RLB_GRADE. The layouts and views were made from the SDC and the grade file
# named, and the crossing pairs of each grade are newer than the netlists, parasitics and
# constraints that they were timed with.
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
	    for grade in $(GRADES); do \
	      $(PYTHON) scripts/handoff.py sdc $$sdc/$$level.$$mode.sdc --grade $$grade --grade-file $$sdc/grade.sdc \
	        --out $(HANDOFF)/$$level/$$level.$$mode.$$grade.sdc || status=1; \
	    done; \
	  done; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	for level in rlb_port rlb_top; do \
	  layout=$$([ $$level = rlb_port ] && echo $(HANDOFF_PORT) || echo $(HANDOFF_TOP)); \
	  taken=; [ $$level = rlb_top ] && [ -n "$(HANDOFF_SPARES_TAKEN)" ] && taken="--taken $(HANDOFF_SPARES_TAKEN)"; \
	  $(PYTHON) scripts/spare_check.py --level $$level --def $$layout/final.def --lef $(SIZE_LEFS) $$taken \
	    --map $(HANDOFF)/$$level/$${level}_spares.tsv > $(HANDOFF)/$$level/$${level}_spare_check.txt \
	    || faults+=("spare check of $$layout/final.def failed, see $(HANDOFF)/$$level/$${level}_spare_check.txt"); \
	done; \
	if [ -n "$(HANDOFF_SPARES_TAKEN)" ]; then $(call handoff_copy,$(HANDOFF_SPARES_TAKEN),$(HANDOFF)/rlb_top/rlb_top_spares_taken.tsv) fi; \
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
	$(call handoff_stamp,$(HANDOFF_PORT)/final.inputs,constraints/grade.sdc,$(HANDOFF_PORT_SDC)/grade.sdc) \
	$(call handoff_stamp,$(HANDOFF_PORT)/views.inputs,constraints/grade.sdc,$(HANDOFF_PORT_SDC)/grade.sdc) \
	$(call handoff_stamp,$(HANDOFF_TOP)/final.inputs,constraints/grade.sdc,$(HANDOFF_TOP_SDC)/grade.sdc) \
	$(call handoff_stamp,$(HANDOFF_TOP_VIEWS)/views.inputs,constraints/grade.sdc,$(HANDOFF_TOP_SDC)/grade.sdc) \
	for grade in $(GRADES); do \
	  for file in $(HANDOFF_PORT)/final.v $(HANDOFF_PORT)/final.spef $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef \
	    $(HANDOFF_PORT_SDC)/rlb_port.func.sdc $(HANDOFF_TOP_SDC)/rlb_top.func.sdc $(HANDOFF_TOP_SDC)/grade.sdc; do \
	    for scene in slow fast; do \
	      [ $(HANDOFF_PAIRS)-$$grade/crossing_pairs_func_$$scene.tsv -nt $$file ] || \
	        faults+=("$(HANDOFF_PAIRS)-$$grade/crossing_pairs_func_$$scene.tsv is older than $$file"); \
	    done; \
	  done; \
	done; \
	for grade in $(GRADES); do \
	  $(PYTHON) scripts/handoff.py budgets $(HANDOFF)/rlb_port/rlb_port.func.$$grade.sdc $(HANDOFF)/rlb_port/rlb_port.shift.$$grade.sdc \
	    --out $(HANDOFF)/rlb_port/rlb_port_budgets_$$grade.tsv || exit 1; \
	  $(PYTHON) scripts/own_timing.py pairs $(HANDOFF_PAIRS)-$$grade/crossing_pairs_func_slow.tsv $(HANDOFF_PAIRS)-$$grade/crossing_pairs_func_fast.tsv \
	    --out $(HANDOFF)/crossing_pairs_$$grade.tsv > $(HANDOFF)/crossing_pairs_summary_$$grade.txt \
	    || faults+=("crossing pairs at grade $$grade failed, see $(HANDOFF)/crossing_pairs_summary_$$grade.txt"); \
	done; \
	fault_options=(); for fault in "$${faults[@]}"; do fault_options+=(--fault "$$fault"); done; \
	$(PYTHON) scripts/handoff.py readme --dir $(HANDOFF) $(addprefix --grade ,$(GRADES)) --grade-file $(HANDOFF_TOP_SDC)/grade.sdc \
	  "$${fault_options[@]}" --source "rlb_port final layout" $(HANDOFF_PORT)/final.def \
	  --source "rlb_top final layout" $(HANDOFF_TOP)/final.def || exit 1; \
	ls -l $(HANDOFF) $(HANDOFF)/*/; \
	for fault in "$${faults[@]}"; do echo "handoff: $$fault"; done; \
	[ $${#faults[@]} -eq 0 ]

# READ-BACK
# A timing session of its own reads the hand-off back for each grade, mode and corner: the
# top's netlist, parasitics and that grade's constraints, with the partitions linked from
# their abstract and that corner's timing view. The four sessions of a corner run side by
# side with one thread each. RLB_GRADE is taken out of their environment, so that an SDC
# that still needs it fails. A last session links the top's own abstract and timing views,
# which serve both grades, as one cell of an empty design.
READBACK_SCENES := func_slow shift_slow func_typical shift_typical func_fast shift_fast

# readback_session: part, output folder, hand-off folder, partition view, top view at FF,
# top SDC, grade
readback_session = READBACK=$(1) GRADE=$(7) OUT_FILE=$(2)/readback_$(1).txt PLATFORM_DIR=$(PLATFORM_DIR) \
  PORT_LEF=$(3)/rlb_port/rlb_port.lef PORT_LIB=$(4) \
  TOP_NETLIST=$(3)/rlb_top/rlb_top.v TOP_SPEF=$(3)/rlb_top/rlb_top.spef TOP_SDC=$(6) \
  TOP_LEF=$(3)/rlb_top/rlb_top.lef TOP_LIB_SLOW=$(3)/rlb_top/rlb_top_slow.lib \
  TOP_LIB_TYPICAL=$(3)/rlb_top/rlb_top_typical.lib TOP_LIB_FAST=$(5) \
  env -u RLB_GRADE timeout 3600 $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/readback.tcl > $(2)/readback_$(1).log 2>&1

# readback_scene: scene, grade
readback_mode = $(firstword $(subst _, ,$(1)))
readback_corner = $(lastword $(subst _, ,$(1)))
readback_scene = $(call readback_session,$(1),$(HANDOFF)/readback/$(2),$(HANDOFF),$(HANDOFF)/rlb_port/rlb_port_$(call readback_corner,$(1)).lib,$(HANDOFF)/rlb_top/rlb_top_fast.lib,$(HANDOFF)/rlb_top/rlb_top.$(call readback_mode,$(1)).$(2).sdc,$(2))

handoff-readback:
	@rm -rf $(HANDOFF)/readback $(HANDOFF)/readback.txt; mkdir -p $(addprefix $(HANDOFF)/readback/,$(GRADES)); status=0; \
	$(foreach corner,$(CORNERS), \
	  sessions=(); \
	  $(foreach grade,$(GRADES),$(foreach mode,func shift,$(call readback_scene,$(mode)_$(corner),$(grade)) & sessions+=($$!);)) \
	  for session in "$${sessions[@]}"; do wait $$session || status=1; done;) \
	$(call readback_session,views,$(HANDOFF)/readback,$(HANDOFF),,$(HANDOFF)/rlb_top/rlb_top_fast.lib,,) || status=1; \
	{ \
	  echo "Read-back of $(HANDOFF)"; echo; \
	  echo -e "grade\tmode\tcorner\tclk_core period (ps)\tsetup worst (ps)\thold worst (ps)\tunconstrained endpoints\tbehind gates held open\tnot listed"; \
	  for grade in $(GRADES); do \
	    for scene in $(READBACK_SCENES); do \
	      grep -A1 "^grade" $(HANDOFF)/readback/$$grade/readback_$$scene.txt 2>/dev/null | tail -1 | grep . \
	        || echo -e "$$grade\t$${scene/_/\t}\t\tno figures"; \
	    done; \
	  done; echo; \
	  for grade in $(GRADES); do \
	    verdict=PASS; \
	    for scene in $(READBACK_SCENES); do \
	      grep -q "^READBACK PASS " $(HANDOFF)/readback/$$grade/readback_$$scene.txt 2>/dev/null || verdict=FAIL; \
	    done; \
	    echo "grade $$grade, $(words $(READBACK_SCENES)) scenes: $$verdict"; \
	  done; \
	  echo "views, both grades: $$(grep -q '^READBACK PASS ' $(HANDOFF)/readback/readback_views.txt 2>/dev/null && echo PASS || echo FAIL)"; \
	  echo; \
	  for report in $(foreach grade,$(GRADES),$(addprefix $(grade)/readback_,$(READBACK_SCENES))) readback_views; do \
	    if [ -s $(HANDOFF)/readback/$$report.txt ]; then grep -v "^unconstrained, not listed" $(HANDOFF)/readback/$$report.txt; \
	    else echo "READBACK FAIL $$report: no report, see $(HANDOFF)/readback/$$report.log"; status=1; fi; \
	    echo; \
	  done; \
	  echo "READBACK $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	} > $(HANDOFF)/readback.txt; \
	sed -n '3,/^$$/p' $(HANDOFF)/readback.txt; grep -h "^grade [0-9]*, \|^views, \|^fault\|^READBACK" $(HANDOFF)/readback.txt; \
	[ $$status -eq 0 ]

# Bad cases: a port budget line that the table cannot read; an SDC that names a grade value
# the grade file does not set, one that reads a grade value by a command, and a grade that
# the grade file does not know, each of which must leave no SDC; a missing partition timing
# view; a top timing view whose pins are not the abstract's; a top SDC that still sources
# the grade file, read without RLB_GRADE; and a shift SDC without clk_phy3, whose unclocked
# endpoints sit behind no clock gate
HANDOFF_BAD_GRADE := $(lastword $(GRADES))

# handoff_bad_sdc: SDC, grade, text of the failure
handoff_bad_sdc = rm -f $(HANDOFF)-bad/bad.sdc && \
  { ! $(PYTHON) scripts/handoff.py sdc $(1) --grade $(2) --grade-file constraints/grade.sdc --out $(HANDOFF)-bad/bad.sdc \
    2> $(HANDOFF)-bad/sdc.log; } && cat $(HANDOFF)-bad/sdc.log && grep -qF "$(3)" $(HANDOFF)-bad/sdc.log && [ ! -e $(HANDOFF)-bad/bad.sdc ]

handoff-bad:
	! $(PYTHON) scripts/handoff.py budgets tests/cases/rlb_port.budget_unparsed.sdc
	mkdir -p $(HANDOFF)-bad
	$(call handoff_bad_sdc,tests/cases/rlb_port.func_unknown_grade.sdc,1125,unknown grade values: line 8 ::grade_core_jitter)
	$(call handoff_bad_sdc,tests/cases/rlb_top.func_grade_by_set.sdc,1062,grade references left: line 13: set_max_delay [set ::grade_crossing_bound])
	$(call handoff_bad_sdc,constraints/rlb_top.func.sdc,1000,constraints/grade.sdc at grade 1000: RLB_GRADE 1000)
	! $(call readback_session,func_fast,$(HANDOFF)-bad,$(HANDOFF),tests/cases/missing_rlb_port_fast.lib,$(HANDOFF)/rlb_top/rlb_top_fast.lib,$(HANDOFF)/rlb_top/rlb_top.func.$(HANDOFF_BAD_GRADE).sdc,$(HANDOFF_BAD_GRADE))
	grep -q "missing PORT_LIB" $(HANDOFF)-bad/readback_func_fast.txt
	! $(call readback_session,views,$(HANDOFF)-bad,$(HANDOFF),,tests/cases/rlb_top_two_pins.lib,,)
	grep -q "abstract pins not in the view" $(HANDOFF)-bad/readback_views.txt
	! $(call readback_session,func_slow,$(HANDOFF)-bad,$(HANDOFF),$(HANDOFF)/rlb_port/rlb_port_slow.lib,$(HANDOFF)/rlb_top/rlb_top_fast.lib,$(HANDOFF_TOP_SDC)/rlb_top.func.sdc,$(HANDOFF_BAD_GRADE))
	grep -q "^fault: read_sdc .*RLB_GRADE is not set" $(HANDOFF)-bad/readback_func_slow.txt
	! $(call readback_session,shift_fast,$(HANDOFF)-bad,$(HANDOFF),$(HANDOFF)/rlb_port/rlb_port_fast.lib,$(HANDOFF)/rlb_top/rlb_top_fast.lib,tests/cases/rlb_top.shift_no_phy3_clock.sdc,1062)
	grep -q "^unconstrained, not listed: u_port3/phy_rx_data" $(HANDOFF)-bad/readback_shift_fast.txt
	grep -q "^unconstrained, not listed: phy3_clk " $(HANDOFF)-bad/readback_shift_fast.txt

# SATURATION PROOF
# The counters are proved from any start state and unbounded (k-induction): RTX_REQUESTS
# steps by each request until all ones, stays there and is cleared by a core-family reset,
# every other counter steps by its events and wraps, and each case is covered. A failed or
# undecided proof, a time-out or a missing file fails.
PROOF_DIR := build/proof
PROOF_FILES := formal/event_counters.sby formal/event_counters_props.sv
PROOF_TIMEOUT := 900

.PHONY: saturation-proof saturation-proof-bad

# proof_run: folder, counter source, patch on it or nothing
proof_run = rm -rf $(1) && mkdir -p $(1) && cp $(PROOF_FILES) rtl/rlb_pkg.sv $(1)/ && \
  cp $(2) $(1)/event_counters.sv && cd $$(realpath $(1)) && \
  $(if $(3),patch --fuzz=0 --no-backup-if-mismatch event_counters.sv < $(abspath $(3)) &&) \
  { timeout $(PROOF_TIMEOUT) sby -f event_counters.sby > sby.log 2>&1; status=$$?; \
    grep -h "Assert failed\|Unreached\|summary: *reached\|DONE\|successful proof" sby.log; exit $$status; }

saturation-proof:
	@$(call proof_run,$(PROOF_DIR)/counters,rtl/event_counters.sv,)

# Bad cases, each of which must fail on its own assertion: a counter that wraps; one that
# keeps all ones through a core reset; one whose TX_FLITS saturates too
saturation-proof-bad:
	@! ( $(call proof_run,$(PROOF_DIR)/wrapping,rtl/event_counters.sv,tests/cases/rtx_requests_wrapping.patch) )
	grep -q "Assert failed in event_counters_props: rtx_requests_stay" $(PROOF_DIR)/wrapping/sby.log
	grep -q "\[event_counters_prove\] DONE (FAIL" $(PROOF_DIR)/wrapping/sby.log
	@! ( $(call proof_run,$(PROOF_DIR)/kept,rtl/event_counters.sv,tests/cases/rtx_requests_kept_in_reset.patch) )
	grep -q "Assert failed in event_counters_props: rtx_requests_clear" $(PROOF_DIR)/kept/sby.log
	grep -q "\[event_counters_prove\] DONE (FAIL" $(PROOF_DIR)/kept/sby.log
	@! ( $(call proof_run,$(PROOF_DIR)/tx_flits,rtl/event_counters.sv,tests/cases/tx_flits_saturating.patch) )
	grep -q "Assert failed in event_counters_props: event_counters_props.sv" $(PROOF_DIR)/tx_flits/sby.log
	grep -q "\[event_counters_prove\] DONE (FAIL" $(PROOF_DIR)/tx_flits/sby.log

# PROTOCOL MODELS, OUTSIDE CI
include model/murphi/model.mk

clean:
	rm -rf build/*
