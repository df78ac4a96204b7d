# Power of a saved stage on the bench workload, at TT

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# Wires as the stage has them: extracted, global routes or placement
set stage [file rootname [file tail $::env(DESIGN_DB)]]
if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
    read_spef $::env(SPEF_IN)
} elseif {[string match "5_*" $stage] || [string match "6_*" $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
if {![string match "3_*" $stage] && ![string match "2_*" $stage]} {
    set_propagated_clock [all_clocks]
}

report_power_profile -input_vcd $::env(POWER_TEST_VCD) -scope $::env(POWER_TEST_SCOPE)
report_power
report_checks -path_delay min_max -format end -group_path_count 1
