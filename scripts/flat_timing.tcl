# Flat timing of vtc_cluster with every tile's routed netlist and parasitics, one corner a session

proc fail {message} {
    puts "FAIL $message"
    puts "FLAT TIMING FAIL"
    exit 1
}

proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
if {$mode eq ""} {
    set mode func
}
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
# Shift results carry their mode in the corner column, so both modes fit one summary
if {$mode eq "shift"} {
    set corner shift_$corner
}
set libs [setting FLAT_LIBS]
set tile_netlist [setting FLAT_TILE_NETLIST]
set tile_spef [setting FLAT_TILE_SPEF]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set sdc [setting FLAT_SDC]
set result_file [setting FLAT_RESULT]

foreach name {corner libs tile_netlist tile_spef top_netlist top_spef sdc result_file} {
    if {[set $name] eq ""} {
        fail "no value for $name"
    }
}
foreach path [concat $libs $tile_netlist $tile_spef $top_netlist $top_spef $sdc] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

# Design
foreach lib $libs {
    read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design vtc_cluster

set tiles {}
foreach row {0 1} {
    foreach column {0 1 2 3 4 5} {
        set tile u_tile_r${row}_c${column}
        if {[get_cells -quiet $tile] eq ""} {
            fail "no instance $tile in $top_netlist"
        }
        lappend tiles $tile
    }
}

# Clock tree
# Before the top's tree is built the clock port drives every top register and tile directly,
# through one unbuffered net. Hop and port figures would then be those of an ideal clock, so
# such a netlist is refused.
foreach port {clk ring_clk} {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
    puts "clock port $port drives [llength $loads] pins"
    if {[llength $loads] > 4} {
        fail "no clock tree on $port: its port net feeds [llength $loads] pins"
    }
}

# Parasitics
# Read ahead of the SDC, whose port budgets follow the mean clock arrival of the registers.
read_spef $top_spef
set skipped [setting FLAT_SKIP_SPEF]
foreach tile $tiles {
    if {$tile in $skipped} {
        puts "parasitics of $tile left out on request"
        continue
    }
    read_spef -path $tile $tile_spef
}

# Every driver with a load must have its wire, else a tile or the top is timed with pin loads
# alone. Outputs left open (the carry of some full adders) have no wire to annotate.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "report_parasitic_annotation gave no count"
}
set unannotated {}
set open_outputs 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        fail "unparsed line of the annotation report: $line"
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 0} {
        incr open_outputs
    } else {
        lappend unannotated $name
    }
}
puts "parasitics: $listed drivers without a wire, $open_outputs of them open outputs"
if {[llength $unannotated] > 0} {
    set owners {}
    foreach name $unannotated {
        set owner [lindex [split $name /] 0]
        if {$owner ni $tiles} {
            set owner top
        }
        dict incr owners $owner
    }
    fail "[llength $unannotated] loaded drivers without parasitics: $owners"
}

# Constraints
# Flat, the tiles' registers count in the mean clock arrival that the port budgets follow, while
# sign-off takes the top's registers alone. Port paths can therefore differ a little from there.
set ::clock_tree_built 1
# The shift constraints set their own mode over this one.
set cluster_mode func
read_sdc $sdc
set period [get_property [get_clocks clk] period]
set shift_period [expr {$mode eq "shift"}]
if {($period > 1000) != $shift_period} {
    fail "clk has a period of $period ps in $mode mode: wrong constraints $sdc"
}
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
    set budget [at_mean_arrival $clock]
    set reference [lsearch -exact $budget -reference_pin]
    if {$reference >= 0} {
        puts "port budgets of $clock from [get_full_name [lindex $budget $reference+1]]"
    }
}

set setup_uncertainty [setting FLAT_SETUP_UNCERTAINTY]
if {$setup_uncertainty ne ""} {
    puts "setup uncertainty set to $setup_uncertainty"
    set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
}
set hold_uncertainty [setting FLAT_HOLD_UNCERTAINTY]
if {$hold_uncertainty ne ""} {
    puts "hold uncertainty set to $hold_uncertainty"
    set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
}

# Path groups
proc tile_pins {tile names} {
    set pins {}
    foreach name $names {
        set found [get_pins -quiet $tile/$name]
        if {$found eq ""} {
            fail "no pin $tile/$name"
        }
        lappend pins {*}$found
    }
    return $pins
}

proc tile_cells {tile patterns} {
    set cells {}
    foreach pattern $patterns {
        set found [get_cells -quiet $tile/$pattern]
        if {$found eq ""} {
            fail "no cells $tile/$pattern"
        }
        lappend cells {*}$found
    }
    return $cells
}

# Pin names of one stream channel on one side of a tile
proc channel_pins {side channel} {
    set names [list "${side}_valid\[$channel\]" "${side}_last\[$channel\]"]
    for {set bit [expr {64 * $channel}]} {$bit < 64 * $channel + 64} {incr bit} {
        lappend names "${side}_data\[$bit\]"
    }
    return $names
}

# Worst of the paths found, one for each path group that they fall in
proc worst_path {options} {
    set worst ""
    foreach path [find_timing_paths {*}$options -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set groups {}

# RD stage: store vectors and the WR-stage write data, through read mux and bypass, into the
# lanes' operand registers. Their scan inputs belong to the chains, not to this path. The second
# group adds the sequencer's read and bypass selects. Both are left out in shift mode.
set timed_tiles [expr {$mode eq "func" ? $tiles : {}}]
foreach tile $timed_tiles {
    set sources [tile_cells $tile {*u_store.g_entry*contents_q* *u_lane.result*}]
    set operands [get_pins -quiet $tile/*u_lane.operand_?_q*/D]
    if {$operands eq ""} {
        fail "no operand register inputs in $tile"
    }
    lappend groups [list store_read $tile [list -from $sources -to $operands]]
    lappend groups [list operand_any $tile [list -to $operands]]
}

# Stream hops along each row, from the input buffers to the output buffers. Each hop is
# named by the pins of one tile only, since the two ends of a hop share one net.
foreach row {0 1} {
    for {set column 0} {$column <= 6} {incr column} {
        set sender u_tile_r${row}_c[expr {$column - 1}]
        set receiver u_tile_r${row}_c${column}
        if {$column == 0} {
            set name buffer>c0
        } elseif {$column == 6} {
            set name c5>buffer
        } else {
            set name c[expr {$column - 1}]>c$column
        }
        foreach channel {0 1} {
            if {$column < 6} {
                set data [tile_pins $receiver [channel_pins w $channel]]
                set credit [tile_pins $receiver [list "w_credit\[$channel\]"]]
            } else {
                set data [tile_pins $sender [channel_pins e $channel]]
                set credit [tile_pins $sender [list "e_credit\[$channel\]"]]
            }
            lappend groups [list hop_data r$row.$channel:$name [list -through $data]]
            lappend groups [list hop_credit r$row.$channel:$name [list -through $credit]]
        }
    }
}

# Scan hops along each row in shift mode. Chain 4r + j enters tile 0 of row r from its port,
# runs through chain j of each tile and leaves tile 5 for its port.
if {$mode eq "shift"} {
    foreach row {0 1} {
        foreach chain {0 1 2 3} {
            set port_chain [expr {4 * $row + $chain}]
            set first u_tile_r${row}_c0
            set last u_tile_r${row}_c5
            lappend groups [list scan_hop r$row.$chain:port>c0 [list -from [get_ports "scan_in\[$port_chain\]"] \
                -through [tile_pins $first [list "scan_in\[$chain\]"]]]]
            for {set column 1} {$column < 6} {incr column} {
                set receiver u_tile_r${row}_c${column}
                lappend groups [list scan_hop r$row.$chain:c[expr {$column - 1}]>c$column \
                    [list -through [tile_pins $receiver [list "scan_in\[$chain\]"]]]]
            }
            lappend groups [list scan_hop r$row.$chain:c5>port [list -through [tile_pins $last [list "scan_out\[$chain\]"]] \
                -to [get_ports "scan_out\[$port_chain\]"]]]
        }
    }

    # Chains 8 and 9 of the top's own registers, at their ports
    foreach chain {8 9} {
        lappend groups [list scan_port in$chain [list -from [get_ports "scan_in\[$chain\]"]]]
        lappend groups [list scan_port out$chain [list -to [get_ports "scan_out\[$chain\]"]]]
    }
}

# Control edge between the strip and each tile
set control_inputs {cfg_sel cfg_wr cfg_addr[*] cfg_wdata[*] ctl_run ctl_stop rst_n}
set control_outputs {cfg_rvalid cfg_rdata[*] ctl_stopped ctl_swap ctl_error}
foreach tile $tiles {
    lappend groups [list top_to_tile $tile [list -through [tile_pins $tile $control_inputs]]]
    lappend groups [list tile_to_top $tile [list -through [tile_pins $tile $control_outputs]]]
}

# Worst path of each group
set registers [all_registers]
set out [open $result_file w]
puts $out "# corner check group name slack_ps startpoint endpoint"
set failures {}
foreach check {setup hold} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    foreach group $groups {
        lassign $group kind name options
        set path [worst_path [concat $options -path_delay $delay]]
        if {$path eq ""} {
            lappend failures "$corner $check $kind $name has no timed path"
            puts $out "$corner $check $kind $name none - -"
            continue
        }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $out [format "%s %s %s %s %.1f %s %s" $corner $check $kind $name $slack $start $end]
        if {$slack < 0} {
            lappend failures [format "%s %s %s %s slack %.1f" $corner $check $kind $name $slack]
        }
    }

    # Whole cluster, and its paths between registers alone
    set worst [worst_slack -$delay]
    puts $out [format "%s %s all vtc_cluster %.1f - -" $corner $check $worst]
    if {$worst < 0} {
        lappend failures [format "%s %s whole cluster slack %.1f" $corner $check $worst]
    }
    set path [worst_path [list -from $registers -to $registers -path_delay $delay]]
    if {$path eq ""} {
        lappend failures "$corner $check no path between registers"
        puts $out "$corner $check registers vtc_cluster none - -"
    } else {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $out [format "%s %s registers vtc_cluster %.1f %s %s" $corner $check [get_property $path slack] $start $end]
    }
}
close $out

# Worst paths for the log
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -digits 1 -fields {fanout cap slew}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "FLAT TIMING FAIL"
    exit 1
}
puts "FLAT TIMING PASS $corner ($mode)"
