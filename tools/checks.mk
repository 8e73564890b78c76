POPPY ?= poppy
LAYPNR ?= laypnr
PYTHON ?= python3

OWN_DIR := build/own-checks
CHECK_THREADS := 2
PLACED_PORT_DIR := build/flow-rlb_port
PLACED_TOP_DIR := build/flow-rlb_top
KIT_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: own-checks own-checks-layout scan-shift scan-shift-port scan-shift-top scan-shift-bad \
  known-outputs known-outputs-port known-outputs-top known-outputs-bad \
  vt-utilization vt-utilization-bad cell-classes cell-classes-bad own-checks-bad ring-columns ring-columns-bad \
  bench-boundary bench-boundary-bad spare-check spare-check-bad

# The flat timing and the figures that it writes are judged at both grades. own-checks-layout
# runs the checks of a layout and its netlists alone, for a revised top with its variables.
OWN_LAYOUT_CHECKS := scan-shift known-outputs vt-utilization spare-check ring-columns cell-classes flat-timing \
  crossing-pairs clock-figures

own-checks: $(OWN_LAYOUT_CHECKS) bench-boundary
	$(MAKE) --no-print-directory flat-timing crossing-pairs clock-figures OWN_GRADE=1062

own-checks-layout: $(OWN_LAYOUT_CHECKS)
	$(MAKE) --no-print-directory flat-timing crossing-pairs clock-figures OWN_GRADE=1062

own-checks-bad: scan-shift-bad known-outputs-bad vt-utilization-bad spare-check-bad ring-columns-bad cell-classes-bad \
  flat-timing-bad crossing-pairs-bad clock-figures-bad bench-boundary-bad

# CELL MODELS
# The kit models only its RVT cells. Run-time copies under each threshold's suffix let
# the netlists' LVT and SLVT cells run with the same functions.
KIT_MODELS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
CELL_MODELS := $(foreach model,$(KIT_MODELS),$(foreach vt,R L SL,$(OWN_DIR)/cells/$(model)_$(vt).v))
PHYSICAL_MODELS := $(KIT_DIR)/verilog/stdcell/empty.v
BANK_MODELS := models/fakeregfile_128x64.v models/fakeregfile_64x64.v

$(OWN_DIR)/cells/%_R.v $(OWN_DIR)/cells/%_L.v $(OWN_DIR)/cells/%_SL.v: $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_%.v
	mkdir -p $(@D)
	for vt in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $< > $(@D)/$*_$$vt.v; \
	done

# Four states, cells without delays or timing checks, two threads
SIMULATE = $(POPPY) sim --timescale 1ns/1ps -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  $(addprefix -v ,$(CELL_MODELS) $(PHYSICAL_MODELS) $(BANK_MODELS))

# SCAN SHIFT
# Each level's netlist is written from its placed database, after the chains were
# stitched. The top's run takes the partition's own scan netlist for every copy. A routed
# database given in its place, as the ECO top's, is written without its tap and fill cells.
# Every scan flop must be on a chain but the spare flops (spare_<group>_flop), which the
# trace names and leaves out.
PORT_SCAN_DB ?= $(PLACED_PORT_DIR)/placed.odb
TOP_SCAN_DB ?= $(PLACED_TOP_DIR)/placed.odb
PORT_SCAN_NETLIST ?= $(OWN_DIR)/rlb_port/scan.v
TOP_SCAN_NETLIST ?= $(OWN_DIR)/rlb_top/scan.v

define scan_netlist
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER*} %s\n' $(abspath $<) $(abspath $@) > $(@D)/scan_netlist.tcl
	$(LAYPNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(@D)/scan_netlist.tcl > $(@D)/scan_netlist.log 2>&1 \
	  || { cat $(@D)/scan_netlist.log; exit 1; }
endef

$(OWN_DIR)/rlb_port/scan.v: $(PORT_SCAN_DB)
	$(scan_netlist)

$(OWN_DIR)/rlb_top/scan.v: $(TOP_SCAN_DB)
	$(scan_netlist)

# scan_run: folder, top module, chains, netlists, define, passes, pclk chains, trace options
# The trace gives each chain's length and polarity from the netlist, the simulation
# measures them, and the comparison fails on any difference or a chain that breaks.
scan_run = mkdir -p $(1) && \
  { $(PYTHON) scripts/scan_chains.py trace --top $(2) --chains $(3) --netlist $(4) \
    --cells $(CELL_MODELS) $(PHYSICAL_MODELS) $(BANK_MODELS) --out $(1)/chains.tsv $(8) > $(1)/trace.log; \
    status=$$?; cat $(1)/trace.log; [ $$status -eq 0 ]; } && \
  length=$$(awk -F'\t' 'NR > 1 && $$3 > max { max = $$3 } END { print max + 0 }' $(1)/chains.tsv) && \
  { timeout 1800 $(SIMULATE) $(5) $(4) tb/gate/scan_shift_tb.sv --top scan_shift_tb +max_length=$$length \
    > $(1)/scan_shift.log 2>&1; echo "simulator exit $$?" >> $(1)/scan_shift.log; } && \
  { $(PYTHON) scripts/scan_chains.py compare --trace $(1)/chains.tsv --log $(1)/scan_shift.log \
    --passes $(6) --pclk-chains $(7) > $(1)/scan_shift.tsv; status=$$?; cat $(1)/scan_shift.tsv; \
    [ $$status -eq 0 ] && grep -q "simulator exit 0" $(1)/scan_shift.log; }

scan-shift: scan-shift-port scan-shift-top

scan-shift-port: $(CELL_MODELS) $(PORT_SCAN_NETLIST)
	@$(call scan_run,$(OWN_DIR)/rlb_port,rlb_port,4,$(PORT_SCAN_NETLIST),,all,)

scan-shift-top: $(CELL_MODELS) $(PORT_SCAN_NETLIST) $(TOP_SCAN_NETLIST)
	@$(call scan_run,$(OWN_DIR)/rlb_top,rlb_top,24,$(TOP_SCAN_NETLIST) $(PORT_SCAN_NETLIST),-DSCAN_TOP,all pclk core,7,--partition-base 8)

# The bad cases: one flop's scan enable tied low, whose chain must fail; and a spare flop,
# which is left out by name, beside a flop on no chain, which must fail by name
scan-shift-bad: $(CELL_MODELS)
	@! ( $(call scan_run,$(OWN_DIR)/bad-scan,rlb_port,4,tests/cases/scan_port_se_low.v,,all,) )
	@! ( $(call scan_run,$(OWN_DIR)/bad-scan-off,rlb_port,4,tests/cases/scan_port_flop_off_chain.v,,all,) )
	grep -q "^FAULT 1 flops off every chain: flop_7$$" $(OWN_DIR)/bad-scan-off/trace.log
	grep -q "^  left out: spare_0_flop$$" $(OWN_DIR)/bad-scan-off/trace.log

# KNOWN OUTPUTS AFTER RESET
# Synthesized netlists from an unknown start. Every control output must be known within
# KNOWN_LIMIT clk_core cycles of the last reset pin rising: the sequence after rst_n
# takes about 20 (synchronizer, eight cycles of divider start, eight until the domain
# reset ends, the pipelines), so 32 leaves margin and still catches an output that waits
# for traffic.
KNOWN_LIMIT := 32
PORT_SYNTH_NETLIST ?= build/flow-synth/rlb_port/synth.v
TOP_SYNTH_NETLIST ?= build/flow-synth/rlb_top/synth.v

# known_run: folder, netlists, define
known_run = mkdir -p $(1) && \
  { timeout 1800 $(SIMULATE) $(3) $(2) tb/gate/reset_known_tb.sv --top reset_known_tb +limit=$(KNOWN_LIMIT) \
    > $(1)/known.log 2>&1; status=$$?; grep "^KNOWN" $(1)/known.log; \
    [ $$status -eq 0 ] && grep -q "^KNOWN PASS" $(1)/known.log; }

known-outputs: known-outputs-port known-outputs-top

known-outputs-port: $(CELL_MODELS) $(PORT_SYNTH_NETLIST)
	@$(call known_run,$(OWN_DIR)/known-rlb_port,$(PORT_SYNTH_NETLIST),)

known-outputs-top: $(CELL_MODELS) $(PORT_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST)
	@$(call known_run,$(OWN_DIR)/known-rlb_top,$(PORT_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST),-DKNOWN_TOP)

# The bad case has an rx_valid that toggles without a reset: it must fail
known-outputs-bad: $(CELL_MODELS)
	@! ( $(call known_run,$(OWN_DIR)/bad-known,tests/cases/known_port_valid_free.v,) )

# SLVT SHARE AND UTILIZATION
# Utilization is judged on the placed layouts, after placement and its repair and before
# the clock tree, and the routed figure is printed beside it. The SLVT share is judged on
# both. Each top takes the partition footprint from the abstract that its stage read. The
# spares count in the cell area, and their own area is printed beside it.
PORT_PLACED_DEF ?= $(PLACED_PORT_DIR)/placed.def
TOP_PLACED_DEF ?= $(PLACED_TOP_DIR)/placed.def
PORT_FOOTPRINT_LEF ?= $(PLACED_PORT_DIR)/rlb_port_placed.lef
PORT_FINAL_DEF ?= $(FINAL_PORT_DIR)/final.def
TOP_FINAL_DEF ?= $(FINAL_TOP_DIR)/final.def
PORT_FINAL_LEF ?= $(FINAL_PORT_DIR)/rlb_port.lef
SIZE_LEFS := $(addprefix $(KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

vt-utilization:
	mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/vt_utilization.py --port-def $(PORT_PLACED_DEF) --top-def $(TOP_PLACED_DEF) \
	  --port-final-def $(PORT_FINAL_DEF) --top-final-def $(TOP_FINAL_DEF) --lef $(SIZE_LEFS) \
	  --partition-lef $(PORT_FOOTPRINT_LEF) --partition-final-lef $(PORT_FINAL_LEF) > $(OWN_DIR)/vt_utilization.tsv; \
	  status=$$?; cat $(OWN_DIR)/vt_utilization.tsv; [ $$status -eq 0 ]

# Bad cases: a partition with 44% SLVT cells, placed and routed, a DEF cut inside its
# components, a placed partition at 70%, and one at 51.6% whose spare group takes it to 62.2%
vt-utilization-bad:
	! $(PYTHON) scripts/vt_utilization.py --port-def tests/cases/vt_slvt_heavy.def --lef $(SIZE_LEFS)
	! $(PYTHON) scripts/vt_utilization.py --port-final-def tests/cases/vt_slvt_heavy.def --lef $(SIZE_LEFS)
	! $(PYTHON) scripts/vt_utilization.py --port-def tests/cases/vt_components_cut.def --lef $(SIZE_LEFS)
	! $(PYTHON) scripts/vt_utilization.py --port-def tests/cases/vt_placed_over.def --lef $(SIZE_LEFS)
	mkdir -p $(OWN_DIR)/bad-utilization
	! $(PYTHON) scripts/vt_utilization.py --port-def tests/cases/vt_spares_over.def --lef $(SIZE_LEFS) \
	  > $(OWN_DIR)/bad-utilization/spares_over.log
	cat $(OWN_DIR)/bad-utilization/spares_over.log
	grep -q "^FAULT rlb_port placed utilization 0.622 above 0.58" $(OWN_DIR)/bad-utilization/spares_over.log

# SPARE CELLS
# Each level's spare groups on its placed and final layouts: each group's cells and ties,
# every standard cell within 20 um of a group, the partition's spares at most 7 um2 and the
# top's 0.5 to 2% of its standard-cell area. Each layout's spare map goes beside its log.
SPARE_DIR := $(OWN_DIR)/spares
# A revised top's final layout is given its table of the spares that the revision took
# (SPARES_TAKEN), whose inputs may leave the tie net and whose outputs must drive a net.
SPARE_LAYOUTS = rlb_port:placed:$(PORT_PLACED_DEF) rlb_port:final:$(PORT_FINAL_DEF) \
  rlb_top:placed:$(TOP_PLACED_DEF) rlb_top:final:$(TOP_FINAL_DEF)
SPARES_TAKEN ?=

spare-check:
	mkdir -p $(SPARE_DIR)
	status=0; \
	for layout in $(SPARE_LAYOUTS); do \
	  level=$$(echo $$layout | cut -d: -f1); stage=$$(echo $$layout | cut -d: -f2); def=$$(echo $$layout | cut -d: -f3); \
	  rm -f $(SPARE_DIR)/spares_$${level}_$$stage.tsv; \
	  taken=; [ "$$level:$$stage" = rlb_top:final ] && [ -n "$(SPARES_TAKEN)" ] && taken="--taken $(SPARES_TAKEN)"; \
	  $(PYTHON) scripts/spare_check.py --level $$level --def $$def --lef $(SIZE_LEFS) $$taken \
	    --map $(SPARE_DIR)/spares_$${level}_$$stage.tsv > $(SPARE_DIR)/spares_$${level}_$$stage.log || status=1; \
	  cat $(SPARE_DIR)/spares_$${level}_$$stage.log; \
	done; \
	[ $$status -eq 0 ]

# spare_bad: case, the fault that it must give and no other
SPARE_BAD_DIR := $(OWN_DIR)/bad-spares
spare_bad = $(PYTHON) tests/cases/spare_layouts.py $(1) > $(SPARE_BAD_DIR)/$(1).def && \
  { ! $(PYTHON) scripts/spare_check.py --def $(SPARE_BAD_DIR)/$(1).def --lef $(SIZE_LEFS) > $(SPARE_BAD_DIR)/$(1).log; } && \
  cat $(SPARE_BAD_DIR)/$(1).log && grep -q "^FAULT $(2)" $(SPARE_BAD_DIR)/$(1).log && \
  ! grep "^FAULT" $(SPARE_BAD_DIR)/$(1).log | grep -v "^FAULT $(2)"

# Bad cases: a group gone, which leaves the west edge out of reach; twelve partition groups;
# a top group too small a share of the top's cells; a group without its four-input AND; no
# groups; a group whose AND has its inputs off the tie net; a top whose NAND2 a revision
# took, which passes with its table of taken spares and fails without it, and fails with a
# table that also names a spare left open and one that does not exist; and a DEF cut in its
# components
spare-check-bad:
	mkdir -p $(SPARE_BAD_DIR)
	$(call spare_bad,port_group_missing,rlb_port: [0-9]* standard cells farther than 20 um from every group)
	$(call spare_bad,port_area_over,rlb_port: spare area 7.17 um2 above 7.0 um2)
	$(call spare_bad,top_share_under,rlb_top: spare share 0.474% of the standard-cell area outside 0.5% to 2.0%)
	$(call spare_bad,port_class_missing,group 3: no and4 spare)
	$(call spare_bad,port_no_groups,rlb_port: no spare groups)
	$(call spare_bad,port_tie_split,spare_2_and4/[ABCD] on rebuffer7)
	$(PYTHON) tests/cases/spare_layouts.py top_taken > $(SPARE_BAD_DIR)/top_taken.def
	$(PYTHON) scripts/spare_check.py --def $(SPARE_BAD_DIR)/top_taken.def --lef $(SIZE_LEFS) --taken tests/cases/spares_taken.tsv
	! $(PYTHON) scripts/spare_check.py --def $(SPARE_BAD_DIR)/top_taken.def --lef $(SIZE_LEFS) > $(SPARE_BAD_DIR)/untaken.log
	cat $(SPARE_BAD_DIR)/untaken.log
	grep -q "^FAULT spare_0_nand2/A on revised_A, spare_0_low expected" $(SPARE_BAD_DIR)/untaken.log
	! $(PYTHON) scripts/spare_check.py --def $(SPARE_BAD_DIR)/top_taken.def --lef $(SIZE_LEFS) \
	  --taken tests/cases/spares_taken_open.tsv > $(SPARE_BAD_DIR)/taken_open.log
	cat $(SPARE_BAD_DIR)/taken_open.log
	grep -q "^FAULT spare_0_nor2: listed as taken, but its output is open" $(SPARE_BAD_DIR)/taken_open.log
	grep -q "^FAULT spare_9_or4: listed as taken, but no such spare" $(SPARE_BAD_DIR)/taken_open.log
	! $(PYTHON) scripts/spare_check.py --def tests/cases/vt_components_cut.def --lef $(SIZE_LEFS) > $(SPARE_BAD_DIR)/cut.log
	cat $(SPARE_BAD_DIR)/cut.log
	grep -q "^FAULT tests/cases/vt_components_cut.def: no complete COMPONENTS section" $(SPARE_BAD_DIR)/cut.log

# RING COLUMNS
# Each ring stage's flops stay in their column at the die's edge through every stage, as
# the placed layout has them. The bad case has an east flop 3.19 um west of its column.
RING_LEFS := $(addprefix --lef ,$(SIZE_LEFS))

ring-columns:
	$(PYTHON) scripts/check_floorplan.py --level rlb_top --def $(TOP_FINAL_DEF) --settings flow/settings_rlb_top.tcl \
	  --plan $(PLACED_TOP_DIR)/plan.tcl $(RING_LEFS) --only ring

ring-columns-bad:
	mkdir -p $(OWN_DIR)/bad-ring
	! $(PYTHON) scripts/check_floorplan.py --level rlb_top --def tests/cases/ring_flop_outside.def --settings flow/settings_rlb_top.tcl \
	  --plan $(PLACED_TOP_DIR)/plan.tcl $(RING_LEFS) --only ring > $(OWN_DIR)/bad-ring/ring.log
	cat $(OWN_DIR)/bad-ring/ring.log
	grep -q "FAIL ring east flops in their column: 1 outside" $(OWN_DIR)/bad-ring/ring.log

# CELLS BY CLASS
# Every instance of each stage's layout, and of the synthesized netlist, counted by class,
# with its area. An instance that no class takes fails the target. The partition's routed
# layout is its final one.
PORT_CLASS_STAGES ?= --synth $(PORT_SYNTH_NETLIST) --stage placement=$(PORT_PLACED_DEF) \
  --stage "clock tree=$(FINAL_PORT_DIR)/cts.def" --stage "global route=$(FINAL_PORT_DIR)/global.def" \
  --stage routing=$(FINAL_PORT_DIR)/routed.def --stage ECO=$(PORT_FINAL_DEF)
TOP_CLASS_STAGES ?= --synth $(TOP_SYNTH_NETLIST) --stage placement=$(TOP_PLACED_DEF) \
  --stage "clock tree=$(FINAL_TOP_DIR)/cts.def" --stage "global route=$(FINAL_TOP_DIR)/global.def" \
  --stage routing=$(FINAL_TOP_DIR)/routed.def --stage ECO=$(TOP_FINAL_DEF)

# class_run: level, stages
class_run = $(PYTHON) scripts/cell_classes.py --level $(1) $(2) --lef $(SIZE_LEFS) $(PORT_FINAL_LEF) \
  --tsv $(OWN_DIR)/cell_classes_$(1).tsv --rst $(OWN_DIR)/cell_classes_$(1).rst > $(OWN_DIR)/cell_classes_$(1).log; \
  status=$$?; cat $(OWN_DIR)/cell_classes_$(1).log; [ $$status -eq 0 ]

cell-classes:
	mkdir -p $(OWN_DIR)
	$(call class_run,rlb_port,$(PORT_CLASS_STAGES))
	$(call class_run,rlb_top,$(TOP_CLASS_STAGES))

# The bad case holds an instance whose name no class takes, which must be named
cell-classes-bad:
	mkdir -p $(OWN_DIR)/bad-classes
	! $(PYTHON) scripts/cell_classes.py --level rlb_port --stage placement=tests/cases/cell_classes_unknown.def \
	  --lef $(SIZE_LEFS) > $(OWN_DIR)/bad-classes/unknown.log
	cat $(OWN_DIR)/bad-classes/unknown.log
	grep -q "FAULT placement: spare_gate_7 " $(OWN_DIR)/bad-classes/unknown.log

# OWN TIMING
# Flat timing across the hierarchy, one sta session per scene, on the routed layouts named
# below, or on copies given on the command line. Each session also lists its unconstrained
# endpoints and unclocked register clock pins. The functional scenes also write every
# register's clock arrival and every crossing register pair, which crossing-pairs and
# clock-figures judge. The four sessions run side by side with one thread each, four in all.
# The sessions read the constraints of the grade OWN_GRADE, 1125 unless given.
STA ?= sta
OWN_GRADE ?= 1125
TIMING_ROOT ?= build/own-timing
TIMING_DIR := $(TIMING_ROOT)-$(OWN_GRADE)
TIMING_THREADS := 4
FINAL_PORT_DIR ?= $(PLACED_PORT_DIR)
FINAL_TOP_DIR ?= $(PLACED_TOP_DIR)
FLAT_TOP_NETLIST ?= $(FINAL_TOP_DIR)/final.v
FLAT_TOP_SPEF ?= $(FINAL_TOP_DIR)/final.spef
FLAT_PORT_NETLIST ?= $(FINAL_PORT_DIR)/final.v
FLAT_PORT_SPEF ?= $(FINAL_PORT_DIR)/final.spef
FLAT_SDC_DIR ?= constraints
# The unloaded outputs of a revised top's old gates, which may lack parasitics
FLAT_DEAD_OUTPUTS ?=
FLAT_SCENES := func_slow func_fast shift_slow shift_fast
FLAT_FIGURES := $(foreach scene,$(FLAT_SCENES),$(TIMING_DIR)/flat_$(scene).tsv)
FLAT_ENDPOINTS := $(foreach scene,$(FLAT_SCENES),$(TIMING_DIR)/endpoints_$(scene).tsv)
FLAT_LISTED := scripts/flat_listed_endpoints.tsv
FLAT_INPUTS := scripts/flat_timing.tcl flow/checks.tcl flow/backend.tcl $(FLAT_SDC_DIR)/grade.sdc $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) \
  $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF) $(FLAT_DEAD_OUTPUTS)

# flat_session: scene, output folder, partition SPEF, and CLOCK_FIGURES=1 or nothing
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_session = mkdir -p $(2) && \
  MODE=$(call flat_mode,$(1)) CORNER=$(word 2,$(subst _, ,$(1))) PLATFORM_DIR=$(KIT_DIR) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) PORT_NETLIST=$(FLAT_PORT_NETLIST) PORT_SPEF=$(3) \
  TOP_SDC=$(FLAT_SDC_DIR)/rlb_top.$(call flat_mode,$(1)).sdc PORT_SDC=$(FLAT_SDC_DIR)/rlb_port.$(call flat_mode,$(1)).sdc \
  RLB_GRADE=$(OWN_GRADE) OUT_DIR=$(2) DEAD_OUTPUTS=$(FLAT_DEAD_OUTPUTS) $(4) timeout 2400 $(STA) -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
  > $(2)/flat_$(1).log 2>&1

$(TIMING_DIR)/flat_func_%.tsv: $(FLAT_INPUTS) $(FLAT_SDC_DIR)/rlb_top.func.sdc $(FLAT_SDC_DIR)/rlb_port.func.sdc
	$(call flat_session,func_$*,$(TIMING_DIR),$(FLAT_PORT_SPEF),CLOCK_FIGURES=1) || { tail -5 $(TIMING_DIR)/flat_func_$*.log; exit 1; }

$(TIMING_DIR)/flat_shift_%.tsv: $(FLAT_INPUTS) $(FLAT_SDC_DIR)/rlb_top.shift.sdc $(FLAT_SDC_DIR)/rlb_port.shift.sdc
	$(call flat_session,shift_$*,$(TIMING_DIR),$(FLAT_PORT_SPEF),) || { tail -5 $(TIMING_DIR)/flat_shift_$*.log; exit 1; }

.PHONY: flat-sessions flat-timing crossing-pairs clock-figures flat-timing-bad crossing-pairs-bad clock-figures-bad

flat-sessions:
	$(MAKE) --no-print-directory -j $(TIMING_THREADS) $(FLAT_FIGURES)

# Negative setup or hold slack in any scene fails, and so does an unconstrained endpoint or
# unclocked register clock pin that FLAT_LISTED does not give with its reason
flat-timing: flat-sessions
	$(PYTHON) scripts/own_timing.py flat $(FLAT_FIGURES) > $(TIMING_DIR)/flat_timing.txt; \
	  status=$$?; cat $(TIMING_DIR)/flat_timing.txt; [ $$status -eq 0 ]
	$(PYTHON) scripts/own_timing.py endpoints --listed $(FLAT_LISTED) $(FLAT_ENDPOINTS) > $(TIMING_DIR)/flat_endpoints.txt; \
	  status=$$?; grep -v '^# ' $(TIMING_DIR)/flat_endpoints.txt; [ $$status -eq 0 ]

# Every crossing pair at SS and FF in func, against the skew targets
crossing-pairs: flat-sessions
	$(PYTHON) scripts/own_timing.py pairs $(TIMING_DIR)/crossing_pairs_func_slow.tsv $(TIMING_DIR)/crossing_pairs_func_fast.tsv \
	  --out $(TIMING_DIR)/crossing_pairs.tsv > $(TIMING_DIR)/crossing_pairs.txt; \
	  status=$$?; cat $(TIMING_DIR)/crossing_pairs.txt; [ $$status -eq 0 ]

# Skew and insertion per level and clock at SS, and the balance of the top's clocks at FF
clock-figures: flat-sessions
	$(PYTHON) scripts/own_timing.py clocks $(TIMING_DIR)/clock_arrivals_func_slow.tsv \
	  --balance $(TIMING_DIR)/clock_arrivals_func_fast.tsv > $(TIMING_DIR)/clock_figures.txt; \
	  status=$$?; cat $(TIMING_DIR)/clock_figures.txt; [ $$status -eq 0 ]

# A scene with negative slack, figures without the boundary rows, a session whose partition
# SPEF is missing, an endpoint listing shorter than its count, and a shift session at FF
# whose SDC holds one receive buffer slice's clock gate open at ENA, which leaves the slice
# registers without a rising clock edge. The launching register of the worst hold path must
# be among them.
FLAT_BAD_GATE_SDC := tests/cases/rlb_top.shift_gate_enable_held.sdc
FLAT_BAD_GATE_PIN := g_lane[2].u_rx_assemble.g_buffer[1].g_slice[3].slice_q[48]$$_DFF_P_/CLK

flat-timing-bad:
	! $(PYTHON) scripts/own_timing.py flat tests/cases/flat_negative_slack.tsv
	! $(PYTHON) scripts/own_timing.py flat tests/cases/flat_no_boundary.tsv
	! ( $(call flat_session,func_slow,$(TIMING_DIR)/bad-flat,tests/cases/missing_partition.spef,) )
	grep -q "missing PORT_SPEF" $(TIMING_DIR)/bad-flat/flat_func_slow.log
	! $(PYTHON) scripts/own_timing.py endpoints --listed $(FLAT_LISTED) tests/cases/flat_endpoints_cut.tsv
	$(call flat_session,shift_fast,$(TIMING_DIR)/bad-gate,$(FLAT_PORT_SPEF),TOP_SDC=$(FLAT_BAD_GATE_SDC)) \
	  || { tail -5 $(TIMING_DIR)/bad-gate/flat_shift_fast.log; exit 1; }
	! $(PYTHON) scripts/own_timing.py endpoints --listed $(FLAT_LISTED) $(TIMING_DIR)/bad-gate/endpoints_shift_fast.tsv \
	  > $(TIMING_DIR)/bad-gate/flat_endpoints.txt
	grep -v '^# ' $(TIMING_DIR)/bad-gate/flat_endpoints.txt
	awk -F'\t' '$$2 == "unclocked register clock pin" && $$4 == "$(FLAT_BAD_GATE_PIN)" { found = 1 } END { exit !found }' \
	  $(TIMING_DIR)/bad-gate/endpoints_shift_fast.tsv

# A pair over its target, and a listing cut inside a line
crossing-pairs-bad:
	! $(PYTHON) scripts/own_timing.py pairs tests/cases/crossing_pairs_over.tsv
	! $(PYTHON) scripts/own_timing.py pairs tests/cases/crossing_pairs_cut.tsv

# Partition clk_phy registers over their ceiling, figures without them, top clk_core
# registers over 350 ps, and clk_half 30 ps after clk_core at FF
clock-figures-bad:
	! $(PYTHON) scripts/own_timing.py clocks tests/cases/clock_arrivals_late.tsv
	! $(PYTHON) scripts/own_timing.py clocks tests/cases/clock_arrivals_no_phy.tsv
	! $(PYTHON) scripts/own_timing.py clocks tests/cases/clock_arrivals_core_late.tsv
	! $(PYTHON) scripts/own_timing.py clocks tests/cases/clock_arrivals_slow_within.tsv --balance tests/cases/clock_arrivals_half_apart.tsv

# BOUNDARY CHECKER
# Every run of design.json on the hierarchical RTL with tb/rlb_tb_port_checks.sv bound
# into each partition. Sign-off's bench cannot hold the checker, since it may not reach
# inside the design and its mutant runs flatten it. The runs are read from design.json,
# and all of them together take under 20 s at four side by side, so none is left out.
BOUNDARY_DIR := build/bench-boundary
BOUNDARY_THREADS := 4
BOUNDARY_TIMEOUT := 900
BOUNDARY_SIMULATE = $(POPPY) sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 \
  $(addprefix -v $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
BOUNDARY_RUNS = $(PYTHON) -c 'import json; plusargs = json.load(open("design.json"))["bench"]["plusargs"]; \
  assert plusargs and all(arg.startswith("+test=") for arg in plusargs), plusargs; \
  print(" ".join(arg.removeprefix("+test=") for arg in plusargs))'

# boundary_runs: folder, file list
# A run passes on simulator exit 0 and its BENCH PASS line, so a time-out, a crash or a
# cut log fails. With no spray choice judged by tx_level in any run, the checker was
# not bound and the target fails.
boundary_runs = rm -f $(1)/*.log $(1)/runs.tsv && mkdir -p $(1) && \
  runs=$$($(BOUNDARY_RUNS)) && \
  printf '%s\n' $$runs | xargs -P $(BOUNDARY_THREADS) -I {} sh -c 'start=$$(date +%s); \
    timeout $(BOUNDARY_TIMEOUT) $(BOUNDARY_SIMULATE) -f $(2) --top rlb_tb +test={} > $(1)/{}.log 2>&1; \
    status=$$?; echo "simulator exit $$status after $$(($$(date +%s) - start)) s" >> $(1)/{}.log' && \
  failed=0 && level=0 && \
  for run in $$runs; do \
    log=$(1)/$$run.log; verdict=pass; \
    grep -q "^simulator exit 0 " $$log && grep -q "^BENCH PASS$$" $$log || { verdict=FAIL; failed=1; }; \
    judged=$$(sed -n 's/.*, \([0-9]*\) exactly by tx_level$$/\1/p' $$log | tail -1); \
    level=$$((level + $${judged:-0})); \
    printf '%s\t%s\t%s\t%s\t%s\n' $$run $$verdict "$$(grep -c MISMATCH $$log)" "$${judged:--}" \
      "$$(sed -n 's/^simulator exit //p' $$log)" >> $(1)/runs.tsv; \
  done && \
  { printf 'run\tverdict\tmismatches\tchoices by tx_level\tsimulator\n'; cat $(1)/runs.tsv; } && \
  { grep -h -m 1 MISMATCH $(1)/*.log || true; } && \
  [ $$failed -eq 0 ] && { [ $$level -gt 0 ] || { echo "no spray choice judged by tx_level: checker not bound"; false; }; }

bench-boundary:
	@$(call boundary_runs,$(BOUNDARY_DIR),tb/rlb_tb.f)

# boundary_list: folder, RTL file, its bad copy
# The bench's file list with the bad copy in place of the RTL file, in the build folder
boundary_list = mkdir -p $(1) && \
  sed 's\#^$(2)$$\#$(3)\#' rtl/rlb_top.f > $(1)/rlb_top.f && grep -qx '$(3)' $(1)/rlb_top.f && \
  sed 's\#^-f rtl/rlb_top.f$$\#-f $(1)/rlb_top.f\#' tb/rlb_tb.f > $(1)/rlb_tb.f && \
  grep -qx -- '-f $(1)/rlb_top.f' $(1)/rlb_tb.f && grep -qx tb/rlb_tb_port_checks.sv $(1)/rlb_tb.f

# Bad cases: a transmit stage that raises tx_last on beat 6, and a spray that takes the
# lowest free port whatever its tx_level. Each must fail, on the checker's own message.
# The spray case passes every run without the checker.
bench-boundary-bad:
	@$(call boundary_list,$(BOUNDARY_DIR)/bad-short,rtl/tx_stage.sv,tests/cases/tx_stage_short_flit.sv)
	@! ( $(call boundary_runs,$(BOUNDARY_DIR)/bad-short,$(BOUNDARY_DIR)/bad-short/rlb_tb.f) )
	grep -q "short flit, tx_last on beat 6" $(BOUNDARY_DIR)/bad-short/*.log
	@$(call boundary_list,$(BOUNDARY_DIR)/bad-spray,rtl/spray.sv,tests/cases/spray_level_blind.sv)
	@! ( $(call boundary_runs,$(BOUNDARY_DIR)/bad-spray,$(BOUNDARY_DIR)/bad-spray/rlb_tb.f) )
	grep -q "the least-occupied free enabled port is" $(BOUNDARY_DIR)/bad-spray/*.log
