# Timing of a delivered netlist with its delivered parasitics at one corner

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST_IN)
link_design $::env(DESIGN)
read_spef $::env(SPEF_IN)

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation count"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

# Path groups
set registers [all_registers]
set groups [list \
    reg_to_reg [list -from $registers -to $registers] \
    inputs [list -from [all_inputs -no_clocks]] \
    outputs [list -to [all_outputs]]]
set tiles [get_cells -quiet u_tile_r*_c*]
if {[llength $tiles] > 0} {
    set edge_pins [get_pins -of_objects $tiles -filter "direction != internal" -quiet]
    set hop_pins {}
    foreach pin $edge_pins {
        if {[string match {[we]_*} [get_property $pin lib_pin_name]]} {
            lappend hop_pins $pin
        }
    }
    lappend groups hops [list -through $hop_pins]
}

set report [open $::env(REPORT_OUT) w]
puts $report "$::env(DESIGN) at $::env(CORNER), [llength [get_cells *]] instances, $unannotated drivers without parasitics"
puts $report ""
puts $report [format "%-10s %-6s %10s  %s" group check slack_ps "startpoint -> endpoint"]
foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach {name options} $groups {
        set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            fail "$name $check has no timed path"
        }
        set path [lindex $paths 0]
        puts $report [format "%-10s %-6s %10.1f  %s -> %s" $name $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report

# Worst paths of each group
foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach {name options} $groups {
        set report [open $::env(REPORT_OUT) a]
        puts $report "\n$name, $check"
        close $report
        report_checks {*}$options -path_delay $delay -group_path_count 10 -format end -digits 1 >> $::env(REPORT_OUT)
        report_checks {*}$options -path_delay $delay -fields {fanout cap slew} -digits 1 >> $::env(REPORT_OUT)
    }
}
puts "TIMING READ BACK $::env(DESIGN) $::env(CORNER)"
