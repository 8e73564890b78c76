GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3

comma := ,
space := $(eval) $(eval)

SYNTH_DIR := build/flow-synth

# SPEED GRADE
# Both levels are synthesized, placed and routed at the 1.125 GHz grade, and the one
# layout of each level is signed off at both grades.
FLOW_GRADE := 1125
EQCHECK_DIR := build/eqcheck

PORT_SOURCES := $(shell cat rtl/rlb_port.f)
TOP_SOURCES := $(PORT_SOURCES) $(shell cat rtl/rlb_top.f)

# Hardened partition view for the top; empty keeps rlb_port a black box
PORT_LIB ?=

# The placement flow's last partition netlist, written beside its placed database
PORT_NETLIST ?= build/flow-rlb_port/placed.v

# LIBRARIES
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

.PHONY: synth-port synth-top equivalence-port

# SYNTHESIS
synth-port: $(SYNTH_DIR)/rlb_port/synth.v

synth-top: $(SYNTH_DIR)/rlb_top/synth.v

$(SYNTH_DIR)/rlb_port/synth.v: tools/synth.tcl rtl/rlb_port.f $(PORT_SOURCES) constraints/grade.sdc constraints/rlb_port.func.sdc
	mkdir -p $(@D)
	RLB_GRADE=$(FLOW_GRADE) $(GATESYN) tools/synth.tcl rlb_port $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep "FLOW-040" $(@D)/synth.log

$(SYNTH_DIR)/rlb_top/synth.v: tools/synth.tcl rtl/rlb_port.f rtl/rlb_top.f $(TOP_SOURCES) constraints/grade.sdc constraints/rlb_top.func.sdc $(PORT_LIB)
	mkdir -p $(@D)
	RLB_GRADE=$(FLOW_GRADE) $(GATESYN) tools/synth.tcl rlb_top $(@D) $(PORT_LIB) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep "FLOW-040" $(@D)/synth.log

# EQUIVALENCE
# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one level below. Scan outputs
# are taken off both sides and scan_en is held low.
EQCHECK_PORT := $(EQCHECK_DIR)/rlb_port

equivalence-port: build/flow-rlb_port/placed.odb $(SYNTH_DIR)/rlb_port/synth.v
	rm -rf $(EQCHECK_PORT)
	mkdir -p $(EQCHECK_PORT)/in
	$(GATESYN) ref --top rlb_port $(addprefix --lib ,$(ASAP7_SS_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_PORT)/in/ref.findings --threads 4 -o $(EQCHECK_PORT)/in/ref.v \
	  -f rtl/rlb_port.f > $(EQCHECK_PORT)/ref.log 2>&1 || { tail -20 $(EQCHECK_PORT)/ref.log; exit 1; }
	$(PYTHON) tools/remove_output_ports.py $(PORT_NETLIST) rlb_port $(EQCHECK_PORT)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/rlb_port/stages $(EQCHECK_PORT)/in/stages
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'rlb_port'"; \
	  echo "verilog_design2_top: 'rlb_port'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(ASAP7_SS_LIBS))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_phy']"; \
	  echo "hints: ['in/stages']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQCHECK_PORT)/job.yaml
	cd $$(realpath $(EQCHECK_PORT)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep "Verdict" run.log; exit $$status
