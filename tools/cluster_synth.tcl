# gatesyn script for vtc_cluster, with the tiles as hardened blocks
#
# It reads the same environment as tools/synth.tcl. The difference is the netlist's names:
# every module is kept for naming and optimised across its borders, and the flat netlist names
# each made-up cell after its module (u_in_buffer_0._123_), so that the floorplan can fence
# the credit buffers' logic with their registers.

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set reports $::env(SYNTH_REPORTS)
file mkdir $reports [file dirname $::env(SYNTH_NETLIST)]
set_thread_count $::env(NUM_CORES)

# Libraries
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib [env_list BLOCK_LIB_FILES] {
    read_liberty $lib
}
foreach lef [env_list LEF_FILES] {
    read_lef $lef
}
set_dont_use $::env(DONT_USE)
flow_source $::env(SET_RC_TCL)

# Sources
set options [list -top $::env(DESIGN_NAME) -ignore_assertions]
foreach box [env_list SYNTH_BLACKBOXES] {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(VERILOG_FILES)
set_keep_hierarchy -all -across

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# With a record of the ports on a workload, switching is priced too
if {[info exists ::env(SYNTH_ACTIVITY)] && $::env(SYNTH_ACTIVITY) ne ""} {
    read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) $::env(SYNTH_ACTIVITY)
    synthesize -effort high -power $::env(SYNTH_POWER) -stages $reports/stages
} else {
    synthesize -effort high -stages $reports/stages
}

# Reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_self_check > $reports/synth_self_check.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist -flat -paths $::env(SYNTH_NETLIST)
