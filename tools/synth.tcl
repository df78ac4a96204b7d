# Synthesis of one hardened level with gatesyn
#
# Run from the project root as: gatesyn tools/synth.tcl
# The make include passes the design through the environment:
#   DESIGN_NAME, VERILOG_FILES, VERILOG_PARAMS (NAME=VALUE ...), SDC_FILE,
#   LIB_FILES, LEF_FILES, DONT_USE, SYNTH_NETLIST, SYNTH_REPORTS, NUM_CORES
# and, for a level that holds hardened blocks, SYNTH_BLACKBOXES and
# BLOCK_LIB_FILES (their timing views, read last).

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
foreach param [env_list VERILOG_PARAMS] {
    lappend options -parameter $param
}
foreach box [env_list SYNTH_BLACKBOXES] {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(VERILOG_FILES)

# Registers stay one for one with the RTL, in their own polarity, so that
# the equivalence and RTL checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each constant output gets its own tie cell, so that scan stitching can
# take out those on the scan outputs.
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the registers' own clock edge, so no tree latency
# is added to port paths here.
set_clock_latency 0 [all_clocks]

# Clock gates of the RTL stay, even those that an input holds open.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# With a record of the ports on a workload, switching is priced too
if {[env_list SYNTH_ACTIVITY] ne ""} {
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
write_register_record $reports/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)
