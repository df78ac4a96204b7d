# Port timing of the cluster at one corner, either flat from both levels' routed netlists and
# parasitics or from its own Liberty view in a shell, for comparing the two

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

set mode $::env(COMPARE_MODE)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

if {$mode eq "flat"} {
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design vtc_cluster
    read_spef $::env(TOP_SPEF)
    set tiles [get_cells -filter "ref_name == vtc_tile" *]
    if {[llength $tiles] != 12} {
        fail "[llength $tiles] tiles in the top netlist"
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
} elseif {$mode eq "model"} {
    read_verilog $::env(SHELL_NETLIST)
    link_design vtc_cluster_shell
} else {
    fail "unknown mode $mode"
}

# Constraints
# Both sessions read the same SDC, with every port budget counted from the clock port rather
# than from a register, and no uncertainty. Flat, the tree's latency is in the paths. The view
# gives it as the clock tree path of its clock pins, which a propagated clock takes up.
set ::clock_tree_built 0
read_sdc $::env(SDC_IN)
set_clock_uncertainty 0 [all_clocks]
set_propagated_clock [all_clocks]

# Worst path of each port, with the period of the clock that ends it
proc worst {options delay} {
    set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return {none none none none none}
    }
    set path [lindex $paths 0]
    set clock [get_property $path endpoint_clock]
    set values [list [get_name $clock] [format %.2f [get_property $clock period]]]
    foreach property {slack arrival required} {
        lappend values [format %.2f [get_property $path $property]]
    }
    return $values
}

set out [open $::env(COMPARE_OUT) w]
puts $out "port,direction,check,clock,period_ps,slack_ps,arrival_ps,required_ps"
foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    foreach check {setup hold} delay {max min} {
        puts $out [join [list $port input $check {*}[worst [list -from [get_ports $port]] $delay]] ,]
    }
}
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
    foreach check {setup hold} delay {max min} {
        puts $out [join [list $port output $check {*}[worst [list -to [get_ports $port]] $delay]] ,]
    }
}
close $out
puts "PORT TIMING $mode $::env(COMPARE_CORNER)"
