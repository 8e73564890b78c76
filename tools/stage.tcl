# Runs one stage script of the flow, then names the end checks that suit that stage.
# Without a list the tool makes its own checks at the end.
source $::env(FLOW_SCRIPT)

if {$::env(STAGE_CHECKS) ne ""} {
  check_run $::env(STAGE_CHECKS)
}
