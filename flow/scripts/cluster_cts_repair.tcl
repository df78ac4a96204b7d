# Timing repair after the tree

# The tree builder leaves the registers behind the top's clock gates up to 130 ps after the
# tiles' own registers. The tree is evened out by skew alone before any data path is repaired.
# A round also moves the insertion delay, so a layout that must keep an earlier release's
# clock arrival sets CLUSTER_TREE_ROUNDS to 0 and keeps the tree as built.
set tree_rounds 4
if {[info exists ::env(CLUSTER_TREE_ROUNDS)]} {
    set tree_rounds $::env(CLUSTER_TREE_ROUNDS)
}
if {$tree_rounds > 0} {
    repair_clock_tree -max_skew 40 -no_timing -judge_by skew -rounds $tree_rounds
}
report_clock_latency -include_internal_latency

# The port budgets count from the mean arrival at the registers, which exists only once the
# tree is built, so the SDC is read again before any repair.
set ::clock_tree_built 1
source $::env(CLUSTER_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
