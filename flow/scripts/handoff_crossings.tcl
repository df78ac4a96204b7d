# Paths between the cluster's clocks in the hand-off netlist, as the block constraints time them

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST_IN)
link_design vtc_cluster
read_sdc $::env(SDC_IN)

# Start and end pins of each crossing
# A chip can name neither the macro's clocks nor its ports as startpoints, so every crossing
# must run from a register inside the macro to a register inside it. We write the start as the
# register's clock pin, since that is what -from takes, and the end as its data pin.
set output [open $::env(CROSSINGS_OUT) w]
puts $output "# from_clock to_clock start_pin end_pin, from $::env(NETLIST_IN) with $::env(SDC_IN)"
set total 0
foreach launch [get_clocks *] {
    foreach capture [get_clocks *] {
        if {$launch eq $capture} {
            continue
        }
        set from [get_full_name $launch]
        set to [get_full_name $capture]
        set endpoints [find_timing_paths -from $launch -to $capture -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1]
        foreach endpoint_path $endpoints {
            set end_pin [get_property $endpoint_path endpoint]
            if {[get_property $end_pin is_port]} {
                fail "$from to $to ends at port [get_full_name $end_pin]"
            }
            set paths [find_timing_paths -from $launch -to $end_pin -path_delay max \
                -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
            foreach path $paths {
                set start [get_property $path startpoint]
                if {[get_property $start is_port]} {
                    fail "$from to $to starts at port [get_full_name $start]"
                }
                set clock_pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock==1"]
                if {[llength $clock_pins] != 1} {
                    fail "$from to $to starts at [get_full_name $start], whose cell has [llength $clock_pins] clock pins"
                }
                puts $output "$from $to [get_full_name [lindex $clock_pins 0]] [get_full_name $end_pin]"
                incr total
            }
        }
        puts "$from to $to: [llength $endpoints] endpoints"
    }
}
close $output

if {$total == 0} {
    fail "no path between clocks"
}
puts "CROSSINGS $total paths written to $::env(CROSSINGS_OUT)"
