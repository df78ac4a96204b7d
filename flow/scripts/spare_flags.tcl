# The original SATURATE flags, the logic that serves them alone, and the existing nets that
# their set and clear logic reads, found by what they compute

# Original flags and the logic that serves them alone
set flags {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend flags [register "u_regs.saturate_q\[$lane\]"]
}
set cone [dict create]
set queue [lmap flag $flags { [$flag findITerm D] getNet }]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set source [driver $net]
    if {$source eq "" || [sequential [$source getInst]] || [dict exists $cone [[$source getInst] getName]]} {
        continue
    }
    set inst [$source getInst]
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
        }
    }
}

proc flag_d {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $::flags [$iterm getInst]] >= 0}]
}

set exclusive $cone
set shrinking 1
while {$shrinking} {
    set shrinking 0
    dict for {name inst} $exclusive {
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal]} {
                continue
            }
            set loads 0
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                    if {![flag_d $iterm] && ![dict exists $exclusive [[$iterm getInst] getName]]} {
                        set loads -1000
                    }
                }
            }
            if {$loads <= 0} {
                dict unset exclusive $name
                set shrinking 1
            }
        }
    }
}
note "cells in the flags' next-state cone: [dict size $cone], serving the flags alone: [dict size $exclusive]"
foreach name [lsort [dict keys $exclusive]] {
    note "  [string map {\\ ""} $name] ([[[dict get $exclusive $name] getMaster] getName])"
}

proc exclusive_net {net} {
    set source [driver $net]
    return [expr {$source ne "" && [dict exists $::exclusive [[$source getInst] getName]]}]
}

# A delay cell of hold repair that leads to the next scan input
proc scan_path {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    return [expr {[next_scan_input [[$inst findITerm Y] getNet]] ne ""}]
}

# Live nets around the cone, where existing logic is looked for
set candidates [dict create]
dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![exclusive_net $net]} {
            dict set candidates [$net getName] $net
        }
    }
}
set candidates [dict values $candidates]
note "live nets around the cone: [llength $candidates]"

set regs_place [center [register u_regs.request_q]]
note "existing nets:"

# Address 0x16
set address_variables [dict create]
for {set bit 0} {$bit < 6} {incr bit} {
    dict set address_variables a$bit "u_regs.address_q\[$bit\]"
}
set address_vectors {}
for {set address 0} {$address < 64} {incr address} {
    set vector [dict create]
    for {set bit 0} {$bit < 6} {incr bit} {
        dict set vector a$bit [expr {($address >> $bit) & 1}]
    }
    lappend address_vectors $vector
}
set selected_found [matching_nets $candidates $address_variables $address_vectors {!a0 && a1 && a2 && !a3 && a4 && !a5}]
lassign [pick "address 0x16" $selected_found $regs_place 0] not_selected

# Round load, and the reset that the flags' next state takes
set load_found [matching_nets $candidates [dict create r u_sequencer.rs_valid_q] {{r 0} {r 1}} {r}]
set reset_inputs [dict create]
foreach flag $flags {
    set gate [[driver [[$flag findITerm D] getNet]] getInst]
    foreach input [$gate getITerms] {
        if {[$input isInputSignal] && [support [$input getNet]] eq "rst_n"} {
            dict set reset_inputs [$flag getName] [$input getNet]
        }
    }
}
set reset_found [matching_nets [dict values $reset_inputs] [dict create n rst_n] {{n 0} {n 1}} {n}]
set positive_resets [lmap entry $reset_found { if {[lindex $entry 1]} { lindex $entry 0 } else { continue } }]

# Lanes: the clamp term and the clear data
set clamp_nets {}
set data_nets {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set prefix "g_lane\[$lane\].u_lane"
    set variables [dict create above $prefix.above_range_q round $prefix.round_q]
    for {set bit 0} {$bit < 16} {incr bit} {
        dict set variables s$bit "$prefix.shifted_q\[$bit\]"
    }
    set names [dict keys $variables]
    set base [dict create above 0 round 1 s15 0]
    for {set bit 0} {$bit < 15} {incr bit} {
        dict set base s$bit 1
    }
    set vectors [list $base [dict replace $base above 1] [dict replace $base round 0] [dict replace $base s15 1]]
    for {set bit 0} {$bit < 15} {incr bit} {
        lappend vectors [dict replace $base s$bit 0]
    }
    for {set k 0} {$k < 48} {incr k} {
        lappend vectors [random_vector $names]
    }
    set expression "above || (round && !s15"
    for {set bit 0} {$bit < 15} {incr bit} {
        append expression " && s$bit"
    }
    append expression ")"
    set place [center [register $prefix.below_range_q]]
    lappend clamp_nets [pick "lane $lane clamp above int16" [matching_nets $candidates $variables $vectors $expression] $place]
    set found [matching_nets $candidates [dict create d "u_regs.data_q\[$lane\]"] {{d 0} {d 1}} {d}]
    lappend found [list [inverted "u_regs.data_q\[$lane\]"] 0]
    set place [center [register "u_regs.data_q\[$lane\]"]]
    if {[lsearch -index 1 $found 1] >= 0} {
        lappend data_nets [pick "write data bit $lane" $found $place 1]
    } else {
        lappend data_nets [pick "write data bit $lane" $found $place 0]
    }
}
