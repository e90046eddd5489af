# one layout step: the tool's own end-of-run checks, narrowed where the
# step's record says why, then the step's script
if {[info exists ::env(STEP_CHECKS)] && $::env(STEP_CHECKS) ne ""} {
  check_run $::env(STEP_CHECKS)
}
source $::env(STEP_SCRIPT)
