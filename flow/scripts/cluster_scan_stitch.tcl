# The top's own scan chains, stitched by location after global placement

# Each chain takes the scan flops of one clock, so that no chain crosses between clk and
# ring_clk and none needs a lockup latch. The chain runs from the west edge (scan_in) to the
# east edge (scan_out). SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set column [expr {round($::env(CLUSTER_SCAN_COLUMN) * [$block getDbUnitsPerMicron])}]
set span [expr {round($::env(CLUSTER_SCAN_GROUP_SPAN) * [$block getDbUnitsPerMicron])}]

proc cluster_scan_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc cluster_scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A flop whose output reaches a port directly or through buffers and inverters
proc cluster_scan_drives_port {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                return 1
            }
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match INV* $master])} {
                    continue
                }
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# The RTL ties the top's scan outputs low. The tie cell goes, and the last flop drives the
# port or its port buffer in its place.
proc cluster_scan_output {port net} {
    set port_net [$port getNet]
    set driver [cluster_scan_driver $port_net]
    set load ""
    if {$driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set load $iterm
            }
        }
        set driver [cluster_scan_driver [$load getNet]]
    }
    if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "[$port getName] is not tied low"
    }
    set tie_net [$driver getNet]
    odb::dbInst_destroy [$driver getInst]
    if {$load ne ""} {
        $load disconnect
        $load connect $net
    } else {
        $port disconnect
        $port connect $net
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
}

foreach {chain clock} $::env(CLUSTER_SCAN_CHAINS) {
    set groups [dict create]
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set clock_net [[$inst findITerm CLK] getNet]
        set group [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
        dict lappend groups "$group [expr {$x / $span}]" [list $inst $x $y]
    }
    if {![dict size $groups]} {
        error "scan chain $chain: no scan flops on $clock"
    }

    # Flops behind one clock gate stay together in the chain. Their clocks come from one
    # branch of the tree, so each shift between neighbours sees little skew and needs no
    # hold cells. A group spans at most CLUSTER_SCAN_GROUP_SPAN in x, so the flops on the
    # ungated clock, which lie all along the cluster, form many groups and the chain does
    # not run back west. Groups follow a serpentine over columns by their centre, and the
    # flops of a group the same serpentine.
    set placed_groups {}
    dict for {group members} $groups {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set slot [expr {$sum_x / [llength $members] / $column}]
        set centre_y [expr {$sum_y / [llength $members]}]
        set flops {}
        foreach member $members {
            lassign $member inst x y
            set flop_slot [expr {$x / $column}]
            lappend flops [list $inst $flop_slot [expr {$flop_slot % 2 ? -$y : $y}]]
        }
        set flops [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
        lappend placed_groups [list $flops $slot [expr {$slot % 2 ? -$centre_y : $centre_y}]]
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $placed_groups]] {
        foreach flop [lindex $entry 0] {
            lappend order [lindex $flop 0]
        }
    }

    # A synchronizer's first stage is followed by its own second stage, so that its output
    # reaches no other flop and never the scan output.
    set names [lmap inst $order { $inst getName }]
    foreach inst $order {
        set name [$inst getName]
        if {![string match *stage_q\\\[0\\\]* $name]} {
            continue
        }
        set partner [string map {stage_q[0] stage_q[1]} $name]
        set at [lsearch -exact $names $partner]
        if {$at < 0} {
            error "scan chain $chain: no second stage for $name"
        }
        set names [lreplace $names $at $at]
        set names [linsert $names [expr {[lsearch -exact $names $name] + 1}] $partner]
    }

    # The last flop drives the scan output alone. An output port's register there would share
    # its net with scan_out, and the macro's timing view then gives that port a slower arc. A
    # synchronizer stage is never moved, so that each first stage keeps its second behind it.
    set last [llength $names]
    while {$last > 0 && ([cluster_scan_drives_port [$block findInst [lindex $names $last-1]]]
            || [string match *stage_q* [lindex $names $last-1]])} {
        incr last -1
    }
    if {$last == 0} {
        error "scan chain $chain: every flop drives a port"
    }
    set tail [lindex $names $last-1]
    set names [concat [lreplace $names $last-1 $last-1] [list $tail]]

    # Stitch
    set net [cluster_scan_net [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
    foreach name $names {
        set inst [$block findInst $name]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [cluster_scan_net [$inst findITerm QN] "scan_chain${chain}_$name"]
    }
    cluster_scan_output [$block findBTerm "scan_out\[$chain\]"] $net
    puts "Scan chain $chain on $clock: [llength $names] flops, [lindex $names 0] to [lindex $names end]"
}
