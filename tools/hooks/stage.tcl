# Router run of one flow stage, ended by the checks that suit the stage

if {$::env(STAGE_CHECKS) ne ""} {
    check_run $::env(STAGE_CHECKS)
}
source $::env(STAGE_SCRIPT)
