lassign $argv level out partition_lib
if {$level ni {rlb_port rlb_top}} {
  error "level must be rlb_port or rlb_top, not '$level'"
}
file mkdir $out
set_thread_count 4

# LIBRARIES
# Slow corner only. LVT comes first, so the first library sets the units and
# the flops are LVT; RVT and SLVT add the faster and slower logic.
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} kind {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${kind}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${kind}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${kind}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${kind}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${kind}_SS_nldm_211120.lib.gz
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Banks, last because their Liberty is in ns
if {$level eq "rlb_top"} {
  foreach bank {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$bank.lib
    read_lef $platform/lef/$bank.lef
  }
}

# Hardened partition view, when there is one
if {$partition_lib ne ""} {
  read_liberty $partition_lib
}

flow_source $platform/setRC.tcl

# CELLS
# Scan swaps each DFFHQN for an SDFH after the floorplan, so only flops with a
# scan twin may be used, and scan flops come only from that swap. Non-LVT flops
# are barred to keep every flop LVT. The platform bars the x1p and xp sizes,
# which crowd the routing. Full adder cells are slow at this corner.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* FAx1_*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* SDF*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTERS
# Every register of the RTL keeps its name, polarity and cell, so that the
# equivalence and register checks pair them
set_design_rules -same_polarity

# The CRC networks are written bit by bit; rebuilt as XOR trees they are
# shallower and smaller
set_design_rules -rebuild parities
set_register_policy keep
set_keep_registers

# SOURCES
set sources [list]
set lists [list rtl/rlb_port.f]
if {$level eq "rlb_top"} {
  lappend lists rtl/rlb_top.f
}
foreach list $lists {
  set channel [open $list]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend sources $line
    }
  }
  close $channel
}
if {$level eq "rlb_top"} {
  read_rtl -top rlb_top -blackbox rlb_port {*}$sources
} else {
  read_rtl -top rlb_port {*}$sources
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the registers' mean clock arrival, and the trees are
# balanced across clocks, so every clock is taken to reach its registers at once
set_clock_latency 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 40 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# NETLIST
write_netlist $out/synth.v
