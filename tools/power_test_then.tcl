# The workload's power for this session, then the level's own hook of the step

source [file join [file dirname [info script]] power_test.tcl]
source $::env(POWER_TEST_THEN)
