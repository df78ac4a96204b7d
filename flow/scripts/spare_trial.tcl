# Trial metal-only change on the 1.50 GHz spare tile: SATURATE from spare cells

set_thread_count $::env(NUM_CORES)
set report [open $::env(REPORT_OUT) w]
source [file join [file dirname [file normalize [info script]]] spare_procs.tcl]

open_tile
set lanes 4
find_registers
find_groups

# Timing before, from the spare tile's own extraction
read_spef $::env(SPEF_IN)
note "before:"
for {set lane 0} {$lane < $lanes} {incr lane} {
    slack_line [[register "u_regs.saturate_q\[$lane\]"] findITerm D]
    slack_line [[register "u_regs.read_data_q\[$lane\]"] findITerm D]
}
note [format "whole tile: setup SS %.1f ps, hold FF %.1f ps" [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

set chains_before [chain_lengths]
note "scan chain lengths before: $chains_before"

source [file join [file dirname [file normalize [info script]]] spare_flags.tcl]

# Read data: the gate ahead of the register (past its delay cells) and
# which input carries the word
proc read_gate {lane} {
    set read_flop [register "u_regs.read_data_q\[$lane\]"]
    set net [[$read_flop findITerm D] getNet]
    while 1 {
        set inst [[driver $net] getInst]
        if {![string match {[BH][UB]*} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    set word ""
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [support [$input getNet]] ne "rst_n"} {
            if {$word ne ""} {
                error "spare trial: [$inst getName] has two inputs besides the reset"
            }
            set word $input
        }
    }
    if {![string match NOR2* [[$inst getMaster] getName]] || $word eq ""} {
        error "spare trial: read data $lane ends in [[$inst getMaster] getName] [$inst getName]"
    }
    return $word
}

# Where a lane's read term joins: ahead of the reset gate of the read data
# register (register), behind the read gate that took the original flag
# (slot), or not at all, that gate's flag pin moving to the new flag (gate)
set read_mode $::env(SPARE_TRIAL_READ)
if {[lsearch -exact {register slot gate} $read_mode] < 0} {
    error "spare trial: SPARE_TRIAL_READ is '$read_mode', not register, slot or gate"
}

proc read_loads {flag} {
    set found {}
    foreach iterm [[[$flag findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" &&
            ![dict exists $::exclusive [[$iterm getInst] getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

# The input behind the read gate of the original flag, on a path of
# non-inverting gates to the word input of the reset gate
proc slot_pin {flag lane} {
    set loads [read_loads $flag]
    if {[llength $loads] != 1} {
        error "spare trial: [$flag getName] has [llength $loads] read loads"
    }
    set inst [[lindex $loads 0] getInst]
    set net [[$inst findITerm Y] getNet]
    set readers [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $readers] != 1} {
        error "spare trial: the read gate [$inst getName] has [llength $readers] loads"
    }
    set pin [lindex $readers 0]
    set word_pin [read_gate $lane]
    set step $pin
    while {$step ne $word_pin} {
        set gate [$step getInst]
        if {![regexp {^(AND|OR|OA|AO|BUF|HB)[0-9]} [[$gate getMaster] getName]]} {
            error "spare trial: [$gate getName] inverts on the read path of lane $lane"
        }
        set readers [lmap iterm [[[$gate findITerm Y] getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
        if {[llength $readers] != 1} {
            error "spare trial: [$gate getName] branches on the read path of lane $lane"
        }
        set step [lindex $readers 0]
    }
    return $pin
}

# The global router follows every change from here on
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.05
global_route -start_incremental

# Clear enable: a write of address 0x16. The reset is left out here, since
# the next state takes it anyway.
set request_n [inverted u_regs.request_q]
set write_n [inverted u_regs.write_q]
set clear_place [centroid [list [net_place $not_selected] [net_place $request_n] [net_place $write_n]]]
set clear_group [nearest_group $clear_place {nor3 1}]
set clear_enable [gate $clear_group nor3 saturate_clear_enable {A B C} [list $not_selected $request_n $write_n]]
note "clear enable in group $clear_group"

# Each lane in one group: the flag, its next state and its read term
set load [lindex [pick "round load" $load_found $regs_place 1] 0]
set new_flags {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set flag [lindex $flags $lane]
    set reset_net [dict get $reset_inputs [$flag getName]]
    if {[lsearch -exact [lmap entry $reset_found { if {[lindex $entry 1]} { lindex $entry 0 } else { continue } }] $reset_net] < 0} {
        error "spare trial: the reset of [$flag getName] is not rst_n itself"
    }
    lassign [lindex $clamp_nets $lane] clamp clamp_sense
    lassign [lindex $data_nets $lane] data data_sense
    if {!$data_sense} {
        error "spare trial: write data bit $lane is on an inverted net only"
    }
    set below_n [inverted "g_lane\[$lane\].u_lane.below_range_q"]
    set word_pin [read_gate $lane]

    # The group nearest to all that the lane's cells connect to
    set places [list [net_place $clamp] [net_place $below_n] [net_place $data] [net_place $reset_net] \
        [net_place $load] [dict get $::groups $clear_group]]
    if {$read_mode eq "gate"} {
        foreach iterm [read_loads $flag] {
            lappend places [center [$iterm getInst]]
        }
    } else {
        lappend places [center [$word_pin getInst]] [net_place [$word_pin getNet]] [net_place $not_selected]
    }
    set read_cells [expr {$read_mode eq "gate" ? 0 : 1}]
    set needs [dict create sdfh 1 nand2 3 nand3 1 aoi21 1 nor2 [expr {2 * $read_cells}] \
        inv [expr {$read_cells + ($clamp_sense ? 1 : 0)}]]
    set group [nearest_group [centroid $places] $needs]
    note "lane $lane in group $group"

    # Set: the round load with below or above int16
    if {$clamp_sense} {
        set clamp [gate $group inv saturate_clamp_n_$lane {A} [list $clamp]]
    }
    set out_of_range [gate $group nand2 saturate_out_of_range_$lane {A B} [list $below_n $clamp]]
    set set_n [gate $group nand3 saturate_set_n_$lane {A B C} [list $reset_net $load $out_of_range]]

    # Held: a set wins over a clear, and the reset clears
    set new_flag [spare $group sdfh]
    lappend new_flags $new_flag
    set flag_n [[$new_flag findITerm QN] getNet]
    if {$flag_n eq "NULL"} {
        error "spare trial: [$new_flag getName] has no QN net"
    }
    set held [gate $group aoi21 saturate_held_$lane {A1 A2 B} [list $clear_enable $data $flag_n]]
    set held_n [gate $group nand2 saturate_held_n_$lane {A B} [list $reset_net $held]]
    set next [gate $group nand2 saturate_next_$lane {A B} [list $set_n $held_n]]
    connect [$new_flag findITerm D] $next

    # Read: address 0x16 and the flag join the word
    switch -- $read_mode {
        register {
            set read_pin $word_pin
        }
        slot {
            set read_pin [slot_pin $flag $lane]
        }
        gate {
            set read_pin ""
        }
    }
    if {$read_pin ne ""} {
        set word_n [$read_pin getNet]
        set word [gate $group inv saturate_read_word_$lane {A} [list $word_n]]
        set read_flag [gate $group nor2 saturate_read_flag_$lane {A B} [list $not_selected $flag_n]]
        set word_next_n [gate $group nor2 saturate_read_word_n_$lane {A B} [list $word $read_flag]]
        connect $read_pin $word_next_n
        note "  read term joins at [pin_name $read_pin]"
    }

    note "  [$new_flag getName] for u_regs.saturate_q\[$lane\]: clock [[[$new_flag findITerm CLK] getNet] getName], scan enable [[[$new_flag findITerm SE] getNet] getName]"
}

# The original flags: D tied low, loads of their outputs outside the cone
# see a cleared flag (QN high) or move to the new flag, and the cone is cut
# from the live nets
set ties 0
foreach flag $flags {
    tie [$flag findITerm D] 0
    incr ties
    foreach iterm [[[$flag findITerm QN] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        if {![dict exists $exclusive [[$iterm getInst] getName]]} {
            if {$read_mode eq "gate"} {
                set new_flag [lindex $new_flags [lsearch -exact $flags $flag]]
                note "  [pin_name $iterm] moved to [$new_flag getName]"
                connect $iterm [[$new_flag findITerm QN] getNet]
            } else {
                note "  [pin_name $iterm] tied high, as a cleared flag"
                tie $iterm 1
                incr ties
            }
        }
    }
}
dict for {name inst} $exclusive {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![exclusive_net [$iterm getNet]]} {
            tie $iterm 0
            incr ties
        }
    }
}
note "pins tied: $ties"

# The tie nets and the untouched spare cells keep do-not-touch
foreach name [dict keys $::groups] {
    foreach value {lo hi} {
        [$block findNet spare_${name}_$value] setDoNotTouch 1
    }
}

report_used

route_changes $chains_before

note "new paths (extracted):"
set endpoints {}
foreach flop $new_flags {
    lappend endpoints [$flop findITerm D] [$flop findITerm SI]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend endpoints [[register "u_regs.read_data_q\[$lane\]"] findITerm D]
}
foreach iterm $endpoints {
    slack_line $iterm
}
note [format "whole tile: setup SS %.1f ps, hold FF %.1f ps" [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

write_db $::env(DESIGN_OUT)
close $report
