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

# CORNERS
# One corner from LIB_CORNER, or the corners of the scenes listed in SCENES, as pairs of
# mode and corner (slow, typical or fast). The inverter and buffer library goes first, so
# that its ps and fF set the units. The dates name one release of each library, since the
# fast corner also holds a later copy of one of them.
proc corner_libraries {lib_corner} {
  global platform_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      lappend files [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_${release}.lib*]
    }
  }
  return $files
}

set macro_libraries [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib]
if {[info exists ::env(SCENES)]} {
  set corner_files {}
  foreach {mode corner} $::env(SCENES) {
    if {[dict exists $corner_files $corner]} {
      continue
    }
    set files [corner_libraries [dict get {slow SS typical TT fast FF} $corner]]
    foreach file $files {
      read_liberty $file
    }
    dict set corner_files $corner [concat $files $macro_libraries]
  }
} else {
  foreach file [corner_libraries $::env(LIB_CORNER)] {
    read_liberty $file
  }
}
foreach file $macro_libraries {
  read_liberty $file
}

# CONSTRAINTS
# Each scene is one mode at one corner, named MODE_CORNER. Its mode's constraints, from
# SDC_FILES, are read with SIGNOFF_ROLE set to the corner as sign-off sets it, so that
# budgets that depend on the corner follow it. Without scenes, SDC_FILE is read once.
proc read_constraints {} {
  global corner_files
  if {![info exists corner_files]} {
    read_sdc $::env(SDC_FILE)
    return
  }
  if {![info exists ::scenes_defined]} {
    foreach {mode corner} $::env(SCENES) {
      set_mode ${mode}_$corner
      define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [dict get $corner_files $corner]
    }
    set ::scenes_defined 1
  }
  foreach {mode corner} $::env(SCENES) {
    set ::env(SIGNOFF_ROLE) $corner
    read_sdc -mode ${mode}_$corner [dict get $::env(SDC_FILES) $mode]
  }
  unset ::env(SIGNOFF_ROLE)
}

# WIRES
source $platform_dir/setRC.tcl

# Weak drive strengths stay out of new buffers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# SCAN AND CHECKS
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] checks.tcl]
