# Runs one stage script of the flow, then names the end checks that suit that stage.
# Without a list the tool makes its own checks at the end.
# A session with several corners reads each cell once per corner and binds every corner's
# libraries to a scene of its own, so the message on cells read twice is let pass there.
# The fast corner's RVT XOR and XNOR cells carry one arc group that the slow corner's
# lack, and the timer passes it by (STA-1122); sign-off times each corner alone.
if {[info exists ::env(SCENES)]} {
  check_run -allow {STA-9719 STA-1122}
}

# Messages that a stage lets pass, each named with its reason in the make include
if {[info exists ::env(STAGE_ALLOW)] && $::env(STAGE_ALLOW) ne ""} {
  check_run -allow $::env(STAGE_ALLOW)
}

source $::env(FLOW_SCRIPT)

if {$::env(STAGE_CHECKS) ne ""} {
  check_run $::env(STAGE_CHECKS)
}
