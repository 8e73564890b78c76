LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_PORT := build/flow-rlb_port
FLOW_TOP := build/flow-rlb_top
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PORT_SYNTH := build/flow-synth/rlb_port/synth.v
TOP_SYNTH := build/flow-synth/rlb_top/synth.v

# Four threads a run, so that two runs side by side take eight cores
FLOW_THREADS := 4
FLOW_ENV := PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(FLOW_THREADS) LIB_CORNER=SS RLB_GRADE=$(FLOW_GRADE)

# A stage ends non-zero on any name in the constraints that matches nothing, on a
# dropped or guessed setting, and on the stage checks of the scripts themselves.
LAYPNR_RUN = $(LAYPNR) -no_init -no_splash -threads $(FLOW_THREADS) --no-guess --run-record $(basename $@).record.json -exit tools/stage.tcl

FLOW_COMMON := tools/stage.tcl flow/setup.tcl flow/scan.tcl flow/checks.tcl
PORT_SETTINGS := flow/settings_rlb_port.tcl
TOP_SETTINGS := flow/settings_rlb_top.tcl

.PHONY: place-port place-top check-floorplan flow-stamps

flow-stamps: ;

# CONTENT STAMPS
# A stamp holds the sha256 of a stage's inputs and is rewritten only when that content
# changes, so a stage reruns on new content and not on a new date.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-stamps,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Placed stages end on every register clocked and every endpoint timed. The others end
# on the tool's own checks.
define run_stage
	$(FLOW_ENV) $(2) FLOW_SCRIPT=$(1) STAGE_CHECKS="$(3)" $(LAYPNR_RUN) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
endef
PLACED_CHECKS := clocked timed

# PLAN
$(FLOW_TOP)/plan.inputs: flow/plan.tcl $(FLOW_COMMON) $(PORT_SETTINGS) $(TOP_SETTINGS) $(PORT_SYNTH) $(TOP_SYNTH) flow-stamps
	$(content_stamp)

$(FLOW_TOP)/plan.tcl: $(FLOW_TOP)/plan.inputs
	$(call run_stage,flow/plan.tcl,RESULTS_DIR=$(FLOW_TOP) PORT_NETLIST=$(PORT_SYNTH) TOP_NETLIST=$(TOP_SYNTH))

# PARTITION
$(FLOW_PORT)/floorplan.inputs: flow/port_floorplan.tcl flow/pins.tcl $(FLOW_COMMON) $(PORT_SETTINGS) $(FLOW_TOP)/plan.tcl $(PORT_SYNTH) constraints/grade.sdc constraints/rlb_port.func.sdc flow-stamps
	$(content_stamp)

$(FLOW_PORT)/floorplan.odb: $(FLOW_PORT)/floorplan.inputs
	$(call run_stage,flow/port_floorplan.tcl,RESULTS_DIR=$(FLOW_PORT) PLAN_FILE=$(FLOW_TOP)/plan.tcl NETLIST=$(PORT_SYNTH) SDC_FILE=constraints/rlb_port.func.sdc)

$(FLOW_PORT)/placed.inputs: flow/port_place.tcl flow/spares.tcl $(FLOW_COMMON) $(PORT_SETTINGS) $(FLOW_PORT)/floorplan.odb constraints/grade.sdc constraints/rlb_port.func.sdc flow-stamps
	$(content_stamp)

$(FLOW_PORT)/placed.odb: $(FLOW_PORT)/placed.inputs
	$(call run_stage,flow/port_place.tcl,RESULTS_DIR=$(FLOW_PORT) SDC_FILE=constraints/rlb_port.func.sdc,$(PLACED_CHECKS))

$(FLOW_PORT)/abstract.inputs: flow/port_abstract.tcl $(FLOW_COMMON) $(PORT_SETTINGS) $(FLOW_PORT)/placed.odb constraints/grade.sdc constraints/rlb_port.func.sdc flow-stamps
	$(content_stamp)

$(FLOW_PORT)/rlb_port_placed.lef: $(FLOW_PORT)/abstract.inputs
	$(call run_stage,flow/port_abstract.tcl,RESULTS_DIR=$(FLOW_PORT) SDC_FILE=constraints/rlb_port.func.sdc)

# The abstract stage writes the slow placed view beside the abstract. Named here, it is
# never taken for a routed view by the pattern rule below.
$(FLOW_PORT)/rlb_port_placed_SS.lib: $(FLOW_PORT)/rlb_port_placed.lef ;

# The typical and fast placed views, each from a session of its own, serve the top's
# early constraint check before the partition is routed.
$(FLOW_PORT)/rlb_port_placed_TT.lib: $(FLOW_PORT)/rlb_port_placed.lef
	$(call run_stage,flow/port_abstract.tcl,RESULTS_DIR=$(FLOW_PORT) SDC_FILE=constraints/rlb_port.func.sdc LIB_CORNER=TT SIGNOFF_ROLE=typical)

$(FLOW_PORT)/rlb_port_placed_FF.lib: $(FLOW_PORT)/rlb_port_placed_TT.lib
	$(call run_stage,flow/port_abstract.tcl,RESULTS_DIR=$(FLOW_PORT) SDC_FILE=constraints/rlb_port.func.sdc LIB_CORNER=FF SIGNOFF_ROLE=fast)

$(FLOW_PORT)/placed.png: flow/picture.tcl $(FLOW_PORT)/placed.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS= PICTURE_DEF=$(FLOW_PORT)/placed.def \
	  PICTURE_WIDTH=900 PICTURE_FILE=$(abspath $@) $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1
	test -s $@

place-port: $(FLOW_PORT)/placed.odb $(FLOW_PORT)/rlb_port_placed.lef $(FLOW_PORT)/rlb_port_placed_FF.lib $(FLOW_PORT)/placed.png
	cat $(FLOW_PORT)/place_timing.rpt $(FLOW_PORT)/place_area.rpt

# TOP
# The top's floorplan, placement and first global route read the partition's placed abstract
# and slow view, so that they wait only for the partition's placement, as CI does. The
# stages from the clock tree on read the routed partition's views.
TOP_VIEW_ALLOW :=
TOP_VIEWS := $(FLOW_PORT)/rlb_port_placed.lef $(FLOW_PORT)/rlb_port_placed_SS.lib
TOP_ENV := RESULTS_DIR=$(FLOW_TOP) PLAN_FILE=$(FLOW_TOP)/plan.tcl SDC_FILE=constraints/rlb_top.func.sdc \
  PARTITION_LEF=$(FLOW_PORT)/rlb_port_placed.lef PARTITION_LIB=$(FLOW_PORT)/rlb_port_placed_SS.lib STAGE_ALLOW="$(TOP_VIEW_ALLOW)"

$(FLOW_TOP)/floorplan.inputs: flow/top_floorplan.tcl flow/pins.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(FLOW_TOP)/plan.tcl $(TOP_SYNTH) constraints/grade.sdc constraints/rlb_top.func.sdc $(TOP_VIEWS) flow-stamps
	$(content_stamp)

$(FLOW_TOP)/floorplan.odb: $(FLOW_TOP)/floorplan.inputs
	$(call run_stage,flow/top_floorplan.tcl,$(TOP_ENV) NETLIST=$(TOP_SYNTH))

$(FLOW_TOP)/placed.inputs: flow/top_place.tcl flow/spares.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(FLOW_TOP)/floorplan.odb constraints/grade.sdc constraints/rlb_top.func.sdc $(TOP_VIEWS) flow-stamps
	$(content_stamp)

$(FLOW_TOP)/placed.odb: $(FLOW_TOP)/placed.inputs
	$(call run_stage,flow/top_place.tcl,$(TOP_ENV),$(PLACED_CHECKS))

$(FLOW_TOP)/route.inputs: flow/top_route.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(FLOW_TOP)/placed.odb flow-stamps
	$(content_stamp)

$(FLOW_TOP)/routed_global.odb: $(FLOW_TOP)/route.inputs
	$(call run_stage,flow/top_route.tcl,$(TOP_ENV),$(PLACED_CHECKS))

$(FLOW_TOP)/placed.png: flow/picture.tcl $(FLOW_TOP)/placed.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS=$(FLOW_PORT)/rlb_port_placed.lef PICTURE_DEF=$(FLOW_TOP)/placed.def \
	  PICTURE_WIDTH=1200 PICTURE_FILE=$(abspath $@) $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1
	test -s $@

place-top: $(FLOW_TOP)/routed_global.odb $(FLOW_TOP)/placed.png
	cat $(FLOW_TOP)/plan.rpt $(FLOW_TOP)/place_timing.rpt $(FLOW_TOP)/route_summary.rpt

# FLOORPLAN AND SCAN CHECK
# The check must also fail on each bad case: a DEF with a PHY pin on the north edge, and
# partition settings that list the PHY pins there.
ASAP7_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

check-floorplan: $(FLOW_PORT)/placed.odb $(FLOW_TOP)/placed.odb
	$(PYTHON) scripts/check_floorplan.py --level rlb_port --def $(FLOW_PORT)/placed.def \
	  --settings $(PORT_SETTINGS) --plan $(FLOW_TOP)/plan.tcl $(ASAP7_LEFS)
	$(PYTHON) scripts/check_floorplan.py --level rlb_top --def $(FLOW_TOP)/placed.def \
	  --settings $(TOP_SETTINGS) --plan $(FLOW_TOP)/plan.tcl $(ASAP7_LEFS) --lef $(FLOW_PORT)/rlb_port_placed.lef
	! $(PYTHON) scripts/check_floorplan.py --level rlb_port --def tests/cases/port_pin_north.def \
	  --settings $(PORT_SETTINGS) --plan $(FLOW_TOP)/plan.tcl --only pins $(ASAP7_LEFS)
	! $(PYTHON) scripts/check_floorplan.py --level rlb_port --def $(FLOW_PORT)/placed.def \
	  --settings tests/cases/settings_phy_north.tcl --plan $(FLOW_TOP)/plan.tcl --only settings $(ASAP7_LEFS) > /dev/null

# PARTITION CLOCK TREE, ROUTE AND VIEWS
# After the tree every stage times each mode at the corners where it binds, each scene with
# the constraints read for its own corner.
PORT_SDCS := constraints/grade.sdc constraints/rlb_port.func.sdc constraints/rlb_port.shift.sdc
PORT_SCENES := SCENES="func slow func fast shift fast" \
  SDC_FILES="func constraints/rlb_port.func.sdc shift constraints/rlb_port.shift.sdc"
PORT_VIEW_CORNERS := slow typical fast
PORT_VIEWS := $(FLOW_PORT)/rlb_port.lef $(foreach corner,$(PORT_VIEW_CORNERS),$(FLOW_PORT)/rlb_port_$(corner).lib)
ASAP7_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ASAP7_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: route-port gds-port views-port

$(FLOW_PORT)/cts.inputs: flow/port_cts.tcl $(FLOW_COMMON) $(PORT_SETTINGS) $(FLOW_PORT)/placed.odb $(PORT_SDCS) flow-stamps
	$(content_stamp)

$(FLOW_PORT)/cts.odb: $(FLOW_PORT)/cts.inputs
	$(call run_stage,flow/port_cts.tcl,RESULTS_DIR=$(FLOW_PORT) $(PORT_SCENES),$(PLACED_CHECKS))

$(FLOW_PORT)/global.inputs: flow/port_global_route.tcl $(FLOW_COMMON) $(PORT_SETTINGS) $(FLOW_PORT)/cts.odb $(PORT_SDCS) flow-stamps
	$(content_stamp)

$(FLOW_PORT)/global.odb: $(FLOW_PORT)/global.inputs
	$(call run_stage,flow/port_global_route.tcl,RESULTS_DIR=$(FLOW_PORT) $(PORT_SCENES),$(PLACED_CHECKS))

# The routed stage ends on the router's own checks of wiring and violations too. The
# technology LEF gives M5 and the pad layer density limits that no routing step holds
# (DRT-9890); sign-off judges density only when asked, and the partition's metal is
# checked by the kit's deck there.
$(FLOW_PORT)/routed.inputs: flow/port_route.tcl $(FLOW_COMMON) $(PORT_SETTINGS) $(FLOW_PORT)/global.odb $(PORT_SDCS) flow-stamps
	$(content_stamp)

$(FLOW_PORT)/routed.odb: $(FLOW_PORT)/routed.inputs
	$(call run_stage,flow/port_route.tcl,RESULTS_DIR=$(FLOW_PORT) $(PORT_SCENES) STAGE_ALLOW=DRT-9890,$(PLACED_CHECKS) routed route_violations)

# ECO on the routed layout: threshold swaps for the last setup and hold misses, then the
# final database, netlist and extraction
$(FLOW_PORT)/final.inputs: flow/port_eco.tcl flow/threshold_swaps.tcl $(FLOW_COMMON) $(PORT_SETTINGS) $(FLOW_PORT)/routed.odb $(PORT_SDCS) flow-stamps
	$(content_stamp)

$(FLOW_PORT)/final.odb: $(FLOW_PORT)/final.inputs
	$(call run_stage,flow/port_eco.tcl,RESULTS_DIR=$(FLOW_PORT) $(PORT_SCENES),$(PLACED_CHECKS) routed)

$(FLOW_PORT)/final.def: $(FLOW_PORT)/final.odb ;

$(FLOW_PORT)/route.png: flow/picture.tcl $(FLOW_PORT)/final.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS= PICTURE_DEF=$(FLOW_PORT)/final.def PICTURE_NETS=1 \
	  PICTURE_WIDTH=900 PICTURE_FILE=$(abspath $@) $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(@D)/route_picture.log 2>&1
	test -s $@

route-port: $(FLOW_PORT)/final.odb $(FLOW_PORT)/route.png
	cat $(FLOW_PORT)/final_timing.rpt $(FLOW_PORT)/final_clocks.rpt $(FLOW_PORT)/final_area.rpt

# GDS
# The merge runs in KLayout with the platform's layer map, and keeps the cells as instances.
$(FLOW_PORT)/gds.inputs: flow/merge_gds.py $(FLOW_PORT)/final.def flow-stamps
	$(content_stamp)

$(FLOW_PORT)/final.gds: $(FLOW_PORT)/gds.inputs
	$(PYTHON) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(ASAP7_CELL_LEFS)) \
	  $(addprefix --gds ,$(ASAP7_GDS)) --def $(FLOW_PORT)/final.def --top rlb_port --out $@ > $(FLOW_PORT)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_PORT)/gds.log; exit 1; }

gds-port: $(FLOW_PORT)/final.gds

# VIEWS
# The abstract and each corner's timing view come from sessions of their own, each view with
# its corner's libraries alone.
$(FLOW_PORT)/views.inputs: flow/port_lef.tcl flow/port_liberty.tcl flow/views.tcl $(FLOW_COMMON) $(PORT_SETTINGS) $(FLOW_PORT)/final.odb constraints/grade.sdc constraints/rlb_port.func.sdc flow-stamps
	$(content_stamp)

$(FLOW_PORT)/rlb_port.lef: $(FLOW_PORT)/views.inputs
	$(call run_stage,flow/port_lef.tcl,RESULTS_DIR=$(FLOW_PORT))

$(FLOW_PORT)/rlb_port_slow.lib: LIB_CORNER_OF = SS
$(FLOW_PORT)/rlb_port_typical.lib: LIB_CORNER_OF = TT
$(FLOW_PORT)/rlb_port_fast.lib: LIB_CORNER_OF = FF
$(FLOW_PORT)/rlb_port_%.lib: $(FLOW_PORT)/views.inputs
	$(call run_stage,flow/port_liberty.tcl,RESULTS_DIR=$(FLOW_PORT) LIB_CORNER=$(LIB_CORNER_OF) SIGNOFF_ROLE=$* SDC_FILE=constraints/rlb_port.func.sdc)

views-port: $(PORT_VIEWS)

# TOP CLOCK TREE, ROUTE AND GDS
# As at the partition, every stage after the tree times func at the slow and fast corners
# and shift at the fast one, each scene with the partition's view of its corner. The clock
# stages read the partition's own insertion from its routed clock report.
# The constraints are read again once the tree is built, and that reading of the reset
# inputs' delays replaces those of the first, as it should (STA-9738).
TOP_BACKEND_ALLOW := $(TOP_VIEW_ALLOW) STA-9738

# apb_pwdata[31:16] reach no cell, and from the tree stage on the tool's end check of timed
# paths counts them as ends that are not timed, though the placed stage's did not. These
# stages end on every register clocked and on their own check, which stops on any endpoint
# without slack and passes only inputs that reach no cell.
TOP_BACKEND_CHECKS := clocked
TOP_SDCS := constraints/grade.sdc constraints/rlb_top.func.sdc constraints/rlb_top.shift.sdc constraints/rlb_top.shift_repair.sdc
TOP_BACKEND_VIEWS := $(FLOW_PORT)/rlb_port.lef $(FLOW_PORT)/rlb_port_slow.lib $(FLOW_PORT)/rlb_port_fast.lib $(FLOW_PORT)/final_clocks.rpt
TOP_BACKEND_ENV := RESULTS_DIR=$(FLOW_TOP) SCENES="func slow func fast shift fast" \
  SDC_FILES="func constraints/rlb_top.func.sdc shift constraints/rlb_top.shift_repair.sdc" \
  PARTITION_LEF=$(FLOW_PORT)/rlb_port.lef \
  PARTITION_LIBS="slow $(FLOW_PORT)/rlb_port_slow.lib fast $(FLOW_PORT)/rlb_port_fast.lib" \
  PARTITION_CLOCKS=$(FLOW_PORT)/final_clocks.rpt STAGE_ALLOW="$(TOP_BACKEND_ALLOW)"
TOP_BACKEND_COMMON := $(FLOW_COMMON) flow/backend.tcl $(TOP_SETTINGS) $(TOP_SDCS) $(TOP_BACKEND_VIEWS)

.PHONY: route-top gds-top views-top

$(FLOW_PORT)/final_clocks.rpt: $(FLOW_PORT)/final.odb ;

$(FLOW_TOP)/cts.inputs: flow/top_cts.tcl $(TOP_BACKEND_COMMON) $(FLOW_TOP)/placed.odb flow-stamps
	$(content_stamp)

# The tree is built with the partitions' clock pins off it, and until they are back the
# clk_phyN clocks have no source (STA-1062).
$(FLOW_TOP)/cts.odb: $(FLOW_TOP)/cts.inputs
	$(call run_stage,flow/top_cts.tcl,$(TOP_BACKEND_ENV) STAGE_ALLOW="$(TOP_BACKEND_ALLOW) STA-1062",$(TOP_BACKEND_CHECKS))

$(FLOW_TOP)/global.inputs: flow/top_global_route.tcl $(TOP_BACKEND_COMMON) $(FLOW_TOP)/cts.odb flow-stamps
	$(content_stamp)

$(FLOW_TOP)/global.odb: $(FLOW_TOP)/global.inputs
	$(call run_stage,flow/top_global_route.tcl,$(TOP_BACKEND_ENV),$(TOP_BACKEND_CHECKS))

# The routed stage ends on the router's own checks of wiring and violations too, and lets
# the density message pass for the reason given at the partition.
$(FLOW_TOP)/routed.inputs: flow/top_detailed_route.tcl $(TOP_BACKEND_COMMON) $(FLOW_TOP)/global.odb flow-stamps
	$(content_stamp)

$(FLOW_TOP)/routed.odb: $(FLOW_TOP)/routed.inputs
	$(call run_stage,flow/top_detailed_route.tcl,$(TOP_BACKEND_ENV) STAGE_ALLOW="$(TOP_BACKEND_ALLOW) DRT-9890",$(TOP_BACKEND_CHECKS) routed route_violations)

# ECO on the routed layout: threshold swaps for the last setup misses, then the final
# database, netlist and extraction
$(FLOW_TOP)/final.inputs: flow/top_eco.tcl flow/threshold_swaps.tcl $(TOP_BACKEND_COMMON) $(FLOW_TOP)/routed.odb flow-stamps
	$(content_stamp)

$(FLOW_TOP)/final.odb: $(FLOW_TOP)/final.inputs
	$(call run_stage,flow/top_eco.tcl,$(TOP_BACKEND_ENV),$(TOP_BACKEND_CHECKS) routed)

$(FLOW_TOP)/final.def: $(FLOW_TOP)/final.odb ;

$(FLOW_TOP)/route.png: flow/picture.tcl $(FLOW_TOP)/final.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS=$(FLOW_PORT)/rlb_port.lef PICTURE_DEF=$(FLOW_TOP)/final.def PICTURE_NETS=1 \
	  PICTURE_WIDTH=1200 PICTURE_FILE=$(abspath $@) $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(@D)/route_picture.log 2>&1
	test -s $@

# The floorplan as built, drawn from the final DEF without wiring: partitions, banks, ring
# flops and columns, the south strip and the band over the placed cells
$(FLOW_TOP)/floorplan.png: flow/floorplan_picture.py $(FLOW_TOP)/final.def $(FLOW_TOP)/plan.tcl $(FLOW_PORT)/rlb_port.lef
	$(PYTHON) flow/floorplan_picture.py --def $(FLOW_TOP)/final.def --plan $(FLOW_TOP)/plan.tcl --spares $(FLOW_TOP)/spares.rpt \
	  $(addprefix --lef ,$(ASAP7_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(FLOW_PORT)/rlb_port.lef) \
	  --width 1600 --out $@ > $(@D)/floorplan_picture.log 2>&1 || { cat $(@D)/floorplan_picture.log; exit 1; }

route-top: $(FLOW_TOP)/final.odb $(FLOW_TOP)/route.png $(FLOW_TOP)/floorplan.png
	cat $(FLOW_TOP)/final_timing.rpt $(FLOW_TOP)/final_clocks.rpt $(FLOW_TOP)/final_area.rpt

# The partitions' layout comes from their own GDS. The banks have none: the kit ships the
# bank as an abstract alone, so its cell stays empty in the GDS and sign-off takes it as a
# black box.
$(FLOW_TOP)/gds.inputs: flow/merge_gds.py $(FLOW_TOP)/final.def $(FLOW_PORT)/final.gds $(FLOW_PORT)/rlb_port.lef flow-stamps
	$(content_stamp)

$(FLOW_TOP)/final.gds: $(FLOW_TOP)/gds.inputs
	$(PYTHON) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(ASAP7_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(FLOW_PORT)/rlb_port.lef) \
	  $(addprefix --gds ,$(ASAP7_GDS) $(FLOW_PORT)/final.gds) --allow-empty 'fakeregfile_.*' \
	  --def $(FLOW_TOP)/final.def --top rlb_top --out $@ > $(FLOW_TOP)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_TOP)/gds.log; exit 1; }

gds-top: $(FLOW_TOP)/final.gds

# TOP VIEWS
# The top's abstract and a timing view per corner for hand-off, each from a session of its
# own with that corner's libraries and the partition's view of that corner.
TOP_HANDOFF_VIEWS := $(FLOW_TOP)/rlb_top.lef $(foreach corner,$(PORT_VIEW_CORNERS),$(FLOW_TOP)/rlb_top_$(corner).lib)

$(FLOW_TOP)/views.inputs: flow/top_lef.tcl flow/top_liberty.tcl flow/views.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(FLOW_TOP)/final.odb constraints/grade.sdc constraints/rlb_top.func.sdc $(PORT_VIEWS) flow-stamps
	$(content_stamp)

$(FLOW_TOP)/rlb_top.lef: $(FLOW_TOP)/views.inputs
	$(call run_stage,flow/top_lef.tcl,RESULTS_DIR=$(FLOW_TOP) VIEW_DIR=$(FLOW_TOP) PARTITION_LEF=$(FLOW_PORT)/rlb_port.lef LIB_CORNER=SS)

$(FLOW_TOP)/rlb_top_slow.lib: LIB_CORNER_OF = SS
$(FLOW_TOP)/rlb_top_typical.lib: LIB_CORNER_OF = TT
$(FLOW_TOP)/rlb_top_fast.lib: LIB_CORNER_OF = FF
# The model writer leaves out exceptions with -through or -to, here the top's set_max_delay
# bounds on the pclk crossings and the asynchronous resets, and warns that the view may then
# be tighter than the layout (LPN-0006). A tighter view errs on the safe side for the chip.
$(FLOW_TOP)/rlb_top_%.lib: $(FLOW_TOP)/views.inputs
	$(call run_stage,flow/top_liberty.tcl,RESULTS_DIR=$(FLOW_TOP) VIEW_DIR=$(FLOW_TOP) LIB_CORNER=$(LIB_CORNER_OF) SIGNOFF_ROLE=$* \
	  SDC_FILE=constraints/rlb_top.func.sdc PARTITION_LEF=$(FLOW_PORT)/rlb_port.lef PARTITION_LIB=$(FLOW_PORT)/rlb_port_$*.lib STAGE_ALLOW=LPN-0006)

views-top: $(TOP_HANDOFF_VIEWS)

