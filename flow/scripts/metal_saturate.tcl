# Release 1.4 on a routed 1.3 tile: accumulator saturation into SATURATE, from spare cells
#
# Only connections and wires change. No cell is added, removed, moved or
# resized, and the fill stays.

set_thread_count $::env(NUM_CORES)
set report [open $::env(REPORT_OUT) w]
source [file join [file dirname [file normalize [info script]]] spare_procs.tcl]

open_tile
set lanes 4
find_registers
find_groups

# Groups that this run may not take, and the tap of each lane's sum select
# (0 the net with the most setup slack at its driver, 1 the next)
set excluded_groups [expr {[info exists ::env(METAL_EXCLUDE_GROUPS)] ? $::env(METAL_EXCLUDE_GROUPS) : ""}]
set tap_rank [expr {[info exists ::env(METAL_TAP_RANK)] ? $::env(METAL_TAP_RANK) : 0}]
foreach group $excluded_groups {
    dict unset ::groups $group
}
note "groups left out: [expr {$excluded_groups eq "" ? "none" : $excluded_groups}], tap rank $tap_rank"

proc accumulator_ds {lane} {
    set pins {}
    for {set bit 0} {$bit < 40} {incr bit} {
        set name "g_lane\[$lane\].u_lane.accumulator_q\[$bit\]"
        if {[dict exists $::registers $name]} {
            lappend pins [[register $name] findITerm D]
        }
    }
    return $pins
}

proc worst_of {pins corner kind} {
    set worst ""
    foreach pin $pins {
        set slack [endpoint_slack $pin $corner $kind]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc ac_line {lane} {
    set pins [accumulator_ds $lane]
    note [format "  lane %d AC path into accumulator_q (%d bits)            setup SS %7.1f ps  hold FF %7.1f ps" \
        $lane [llength $pins] [worst_of $pins slow max] [worst_of $pins fast min]]
}

# Timing before, from the 1.3 tile's own extraction
read_spef $::env(SPEF_IN)
note "before:"
for {set lane 0} {$lane < $lanes} {incr lane} {
    slack_line [[register "u_regs.saturate_q\[$lane\]"] findITerm D]
    ac_line $lane
}
note [format "whole tile: setup SS %.1f ps, hold FF %.1f ps" [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

set chains_before [chain_lengths]
note "scan chain lengths before: $chains_before"

source [file join [file dirname [file normalize [info script]]] spare_flags.tcl]

# Overflow of the AC stage, as the lane computes it from its registers
proc overflow_of {vector} {
    set sum [expr {0xFF << 32}]
    for {set bit 0} {$bit < 32} {incr bit} {
        set sum [expr {$sum | ([dict get $vector s$bit] << $bit)}]
    }
    set carry [expr {([dict get $vector c4] << 4) | ([dict get $vector c2] << 2)}]
    for {set bit 6} {$bit <= 32} {incr bit} {
        set carry [expr {$carry | ([dict get $vector c$bit] << $bit)}]
    }
    set addend 0
    if {[dict get $vector accumulates]} {
        for {set bit 0} {$bit < 40} {incr bit} {
            set addend [expr {$addend | ([dict get $vector a$bit] << $bit)}]
        }
    }
    set low [expr {(1 << 39) - 1}]
    set partial_sum [expr {$sum ^ $carry ^ $addend}]
    set partial_carry [expr {((($sum & $carry) | ($sum & $addend) | ($carry & $addend)) & $low) << 1}]
    set total [expr {($partial_sum + $partial_carry) & ((1 << 40) - 1)}]
    set addend_sign [expr {($addend >> 39) & 1}]
    return [expr {$addend_sign == [dict get $vector negative] && (($total >> 39) & 1) != $addend_sign}]
}

# Random states, most with the accumulator near ACC_MAX or ACC_MIN, where
# the sum can leave the range
proc overflow_vectors {names count} {
    set vectors {}
    for {set k 0} {$k < $count} {incr k} {
        set vector [random_vector $names]
        dict set vector accumulates [expr {$k % 8 != 0}]
        set sign [expr {$k % 2}]
        if {$k % 4 < 2} {
            dict set vector a39 $sign
            dict set vector negative $sign
            for {set bit 16} {$bit < 39} {incr bit} {
                dict set vector a$bit [expr {!$sign}]
            }
        }
        lappend vectors $vector
    }
    return $vectors
}

# Nets up to eight gates ahead of the accumulator's D pins
proc near_accumulator {lane} {
    set found [dict create]
    set front [lmap pin [accumulator_ds $lane] { $pin getNet }]
    for {set level 0} {$level < 8} {incr level} {
        set next {}
        foreach net $front {
            if {[dict exists $found [$net getName]]} {
                continue
            }
            dict set found [$net getName] $net
            set source [driver $net]
            if {$source eq "" || [sequential [$source getInst]]} {
                continue
            }
            foreach input [[$source getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set front $next
    }
    return [dict values $found]
}

proc driver_slack {net} {
    set source [driver $net]
    return [expr {[get_property [get_pins [pin_name $source]] slack_max] * 1.0}]
}

# The AC stage takes the sum: out of reset, kind not CLR and no overflow.
# Synthesis folds the overflow into this select of the accumulator's input,
# so the lane register takes the select itself.
proc sum_selected_of {vector} {
    set keep [expr {[dict get $vector rst] && !([dict get $vector k0] && [dict get $vector k1])}]
    return [expr {$keep && ![overflow_of $vector]}]
}

set select_nets {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set prefix "g_lane\[$lane\].u_lane"
    set variables [dict create accumulates $prefix.product_accumulates_q negative $prefix.product_negative_q \
        c4 $prefix.carry_bit4_q c2 $prefix.carry_bit2_q rst rst_n \
        k0 "u_sequencer.ac_kind_q\[0\]" k1 "u_sequencer.ac_kind_q\[1\]"]
    for {set bit 0} {$bit < 32} {incr bit} {
        dict set variables s$bit "$prefix.sum_low_q\[$bit\]"
    }
    for {set bit 6} {$bit <= 32} {incr bit} {
        dict set variables c$bit "$prefix.carry_high_q\[[expr {$bit - 6}]\]"
    }
    for {set bit 0} {$bit < 40} {incr bit} {
        dict set variables a$bit "$prefix.accumulator_q\[$bit\]"
    }
    set vectors {}
    set k 0
    foreach vector [overflow_vectors [dict keys $variables] 160] {
        if {$k % 3} {
            dict set vector rst 1
            dict set vector k1 0
        }
        lappend vectors $vector
        incr k
    }
    set found [matching_nets [near_accumulator $lane] $variables $vectors {call sum_selected_of} 4000]
    set taps {}
    foreach entry $found {
        lassign $entry net sense
        set slack [driver_slack $net]
        note [format "  lane %d sum select %s: %s (%s %s), %d loads, driver setup SS %.1f ps" $lane \
            [expr {$sense ? "true" : "inverted"}] [$net getName] [[[driver $net] getInst] getName] \
            [[[[driver $net] getInst] getMaster] getName] [expr {[llength [$net getITerms]] - 1}] $slack]
        if {$sense} {
            lappend taps [list $slack $net]
        }
    }
    set taps [lsort -real -decreasing -index 0 $taps]
    if {[llength $taps] <= $tap_rank} {
        error "spare change: lane $lane has [llength $taps] nets with the sum select, no tap of rank $tap_rank"
    }
    set tap [lindex $taps $tap_rank 1]
    lappend select_nets $tap
    note "  lane $lane tap: [$tap getName]"
}

# The AC stage's qualifier: accumulate valid, kind below 2 (kind bit 1 low)
set valid_n [inverted u_sequencer.ac_valid_q]
set kind_high_n [inverted "u_sequencer.ac_kind_q\[1\]"]
set sequencer_place [center [register u_sequencer.ac_valid_q]]
set valid_candidates [dict create]
foreach net [list $valid_n] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![sequential $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    dict set valid_candidates [[$output getNet] getName] [$output getNet]
                }
            }
        }
    }
}
set valid_found [matching_nets [dict values $valid_candidates] [dict create v u_sequencer.ac_valid_q] {{v 0} {v 1}} {v}]
set valid ""
foreach entry $valid_found {
    if {[lindex $entry 1]} {
        set valid [lindex $entry 0]
        note "  accumulate valid: [$valid getName] (true)"
        break
    }
}

# The global router follows every change from here on
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.05
global_route -start_incremental

# Lane registers first, since the AC path has the least slack: the spare
# flop of the group nearest the tap takes the select with no gate, and an
# inverter of that group gives the registered select back
set lane_flops {}
set lane_groups {}
set lane_selects {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set tap [lindex $select_nets $lane]
    set group [nearest_group [net_place $tap] {sdfh 1 inv 1 buf 1}]
    set flop [spare $group sdfh]
    connect [$flop findITerm D] $tap
    lappend lane_flops $flop
    lappend lane_groups $group
    lappend lane_selects [gate $group inv saturate_sum_selected_$lane {A} [list [[$flop findITerm QN] getNet]]]
    note "lane $lane register [$flop getName] in group $group, [um [distance [center $flop] [net_place $tap]]] um from the tap's driver"
}

# Clear enable: a write of address 0x16. The reset is left out here, since
# the next state takes it anyway.
set request_n [inverted u_regs.request_q]
set write_n [inverted u_regs.write_q]
set clear_place [centroid [list [net_place $not_selected] [net_place $request_n] [net_place $write_n]]]
set clear_group [nearest_group $clear_place {nor3 1 buf 1}]
set clear_enable [gate $clear_group nor3 saturate_clear_enable {A B C} [list $not_selected $request_n $write_n]]
note "clear enable in group $clear_group"

# Each lane's flag in one group: set from a write-back clamp or from the
# registered overflow and qualifier
set load [lindex [pick "round load" $load_found $regs_place 1] 0]
set new_flags {}
set helds {}
set set_ns {}
set flag_groups {}
set flag_resets {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set flag [lindex $flags $lane]
    set flag_reset [dict get $reset_inputs [$flag getName]]
    if {[lsearch -exact $positive_resets $flag_reset] < 0} {
        error "spare change: the reset of [$flag getName] is not rst_n itself"
    }
    lassign [lindex $clamp_nets $lane] clamp clamp_sense
    lassign [lindex $data_nets $lane] data data_sense
    set below_n [inverted "g_lane\[$lane\].u_lane.below_range_q"]
    
    set places [list [net_place $clamp] [net_place $below_n] [net_place $data] [net_place $flag_reset] \
        [net_place $load] [dict get $::groups $clear_group]]
    foreach iterm [[[$flag findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && ![scan_path $iterm] &&
            ![dict exists $exclusive [[$iterm getInst] getName]]} {
            lappend places [center [$iterm getInst]]
        }
    }
    set needs [dict create sdfh 1 nand2 2 nand3 1 aoi21 1 nor2 1 oai22 1 inv [expr {$clamp_sense + !$data_sense}]]
    set group [nearest_group [centroid $places] $needs]
    note "lane $lane flag in group $group"

    # Write-back clamp: the round load with below or above int16
    if {$clamp_sense} {
        set clamp [gate $group inv saturate_clamp_n_$lane {A} [list $clamp]]
    }
    set out_of_range [gate $group nand2 saturate_out_of_range_$lane {A B} [list $below_n $clamp]]
    set set_n [gate $group nand3 saturate_set_n_$lane {A B C} [list $flag_reset $load $out_of_range]]

    if {!$data_sense} {
        set data [gate $group inv saturate_clear_data_$lane {A} [list $data]]
    }

    # Held: the flag unless cleared by its data bit
    set new_flag [spare $group sdfh]
    lappend new_flags $new_flag
    set flag_n [[$new_flag findITerm QN] getNet]
    lappend helds [gate $group aoi21 saturate_held_$lane {A1 A2 B} [list $clear_enable $data $flag_n]]
    lappend set_ns $set_n
    lappend flag_groups $group
    lappend flag_resets $flag_reset
    note "  [$new_flag getName] for u_regs.saturate_q\[$lane\]: clock [[[$new_flag findITerm CLK] getNet] getName], scan enable [[[$new_flag findITerm SE] getNet] getName]"
}

# Qualifier register near the sequencer
set reset_net [lindex $flag_resets 0]
if {$reset_net eq ""} {
    error "spare change: no reset net of the flags is rst_n itself"
}
set qualifier_place [centroid [list $sequencer_place [net_place $kind_high_n] [net_place $reset_net]]]
set qualifier_group [nearest_group $qualifier_place [dict create sdfh 1 nand3 1 inv [expr {$valid eq "" ? 2 : 1}]]]
if {$valid eq ""} {
    set valid [gate $qualifier_group inv accumulate_valid_true {A} [list $valid_n]]
    note "  accumulate valid: from an inverter in group $qualifier_group"
}
set qualifier_n [gate $qualifier_group nand3 accumulate_qualifier_n {A B C} [list $valid $kind_high_n $reset_net]]
set qualifier [gate $qualifier_group inv accumulate_qualifier {A} [list $qualifier_n]]
set qualifier_flop [spare $qualifier_group sdfh]
connect [$qualifier_flop findITerm D] $qualifier
set qualifier_q_n [[$qualifier_flop findITerm QN] getNet]
note "qualifier register [$qualifier_flop getName] in group $qualifier_group"

# An xp33 output reached 0.32 ns of slew at SS with about 60 um of wire
# (run M1 at 1.41 GHz), so a longer net is driven through its group's BUFx2
set buffered_reach [expr {60 * $dbu}]

proc drive {net group name loads} {
    set wire 0
    foreach place $loads {
        incr wire [distance [dict get $::groups $group] $place]
    }
    if {$wire <= $::buffered_reach} {
        return $net
    }
    note "  $name: [um $wire] um of wire from group $group, through its buffer"
    return [gate $group buf $name {A} [list $net]]
}

set clear_loads [lmap group $flag_groups { dict get $::groups $group }]
set clear_buffered [drive $clear_enable $clear_group saturate_clear_enable_buffered $clear_loads]
if {$clear_buffered ne $clear_enable} {
    foreach held $helds {
        set inst [[driver $held] getInst]
        connect [$inst findITerm A1] $clear_buffered
    }
}

# Accumulator saturation, both registers a cycle after AC, joins the held
# flag; out of reset, and a set wins over a clear
for {set lane 0} {$lane < $lanes} {incr lane} {
    set group [lindex $flag_groups $lane]
    set flag_reset [lindex $flag_resets $lane]
    set select [drive [lindex $lane_selects $lane] [lindex $lane_groups $lane] saturate_sum_selected_buffered_$lane \
        [list [dict get $::groups $group]]]
    set event [gate $group nor2 saturate_event_$lane {A B} [list $select $qualifier_q_n]]
    set kept_n [gate $group oai22 saturate_kept_n_$lane {A1 A2 B1 B2} [list [lindex $helds $lane] $event $flag_reset $flag_reset]]
    set next [gate $group nand2 saturate_next_$lane {A B} [list [lindex $set_ns $lane] $kept_n]]
    connect [[lindex $new_flags $lane] findITerm D] $next
}

# The original flags: D tied low, the read gates' flag pins moved to the new
# flags, and the cone cut from the live nets
set ties 0
foreach flag $flags new_flag $new_flags {
    tie [$flag findITerm D] 0
    incr ties
    foreach iterm [[[$flag findITerm QN] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI" || [scan_path $iterm]} {
            continue
        }
        if {![dict exists $exclusive [[$iterm getInst] getName]]} {
            note "  [pin_name $iterm] moved to [$new_flag getName]"
            connect $iterm [[$new_flag findITerm QN] getNet]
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
set used_file [open $::env(USED_OUT) w]
puts $used_file "# spare cells taken into use by the release 1.4 change, written by flow/scripts/metal_saturate.tcl"
foreach name [lsort [dict keys $::used]] {
    puts $used_file $name
}
puts $used_file "# tie cells whose nets now also hold pins of original cells"
foreach name [lsort [dict keys $::tie_cells]] {
    puts $used_file $name
}
close $used_file
note "tie cells that hold original pins: [lsort [dict keys $::tie_cells]]"

# The register that each used spare flop stands for, by its RTL name
set registers_file [open $::env(REGISTERS_OUT) w]
puts $registers_file "# spare flops of the release 1.4 change and the RTL registers they hold, written by flow/scripts/metal_saturate.tcl"
for {set lane 0} {$lane < $lanes} {incr lane} {
    puts $registers_file "[[lindex $lane_flops $lane] getName] g_lane\[$lane\].u_lane.sum_taken_q"
}
puts $registers_file "[$qualifier_flop getName] overflow_valid_q"
for {set lane 0} {$lane < $lanes} {incr lane} {
    puts $registers_file "[[lindex $new_flags $lane] getName] u_regs.saturate_q\[$lane\]"
}
close $registers_file

route_changes $chains_before

note "after (extracted):"
foreach flop $new_flags {
    slack_line [$flop findITerm D]
}
foreach flop $lane_flops {
    slack_line [$flop findITerm D]
}
slack_line [$qualifier_flop findITerm D]
for {set lane 0} {$lane < $lanes} {incr lane} {
    ac_line $lane
    slack_line [[register "u_regs.read_data_q\[$lane\]"] findITerm D]
}
foreach flop [concat $new_flags $lane_flops [list $qualifier_flop]] {
    slack_line [$flop findITerm SI]
}
note [format "whole tile: setup SS %.1f ps, hold FF %.1f ps" [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

write_db $::env(DESIGN_OUT)
close $report
