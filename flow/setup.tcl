set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir
set_thread_count $::env(NUM_CORES)

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

# CORNER
# The inverter and buffer library goes first, so that its ps and fF set the units.
set lib_corner $::env(LIB_CORNER)
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_2*.lib*]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# WIRES
source $platform_dir/setRC.tcl

# Weak drive strengths stay out of new buffers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# SCAN AND CHECKS
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
