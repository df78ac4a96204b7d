# Trial metal-only change on the 1.50 GHz spare tile: SATURATE from spare cells

set_thread_count $::env(NUM_CORES)
set report [open $::env(REPORT_OUT) w]

proc note {args} {
    puts $::report [join $args]
    puts [join $args]
}

define_corners slow fast
foreach lib $::env(LIB_FILES_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FILES_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes 4

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

# Registers by their RTL names, brackets unescaped
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> rtl_name]} {
        dict set registers [string map {\\ ""} $rtl_name] $inst
    }
}
note "scan flops with RTL names: [dict size $registers]"

proc register {rtl_name} {
    if {![dict exists $::registers $rtl_name]} {
        error "spare trial: no register $rtl_name"
    }
    return [dict get $::registers $rtl_name]
}

proc inverted {rtl_name} {
    set net [[[register $rtl_name] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "spare trial: $rtl_name has no QN net"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc centroid {places} {
    set x 0
    set y 0
    foreach place $places {
        lassign $place px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_place {net} {
    set source [driver $net]
    if {$source ne ""} {
        return [center [$source getInst]]
    }
    foreach iterm [$net getITerms] {
        return [center [$iterm getInst]]
    }
    error "spare trial: net [$net getName] has no cell"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}

# Scan chains from their inputs, through buffers, to the flops they reach
proc chain_lengths {} {
    set lengths {}
    for {set chain 0} {$chain < 4} {incr chain} {
        set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set count 0
        while {$net ne "NULL" && $count < 10000} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    incr count
                    set next [[$inst findITerm QN] getNet]
                    break
                }
                if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
                    set next [[$inst findITerm Y] getNet]
                }
            }
            set net $next
        }
        lappend lengths $count
    }
    return $lengths
}

proc endpoint_slack {iterm corner kind} {
    set paths [find_timing_paths -to [get_pins [pin_name $iterm]] -corner $corner -path_delay $kind]
    if {[llength $paths] == 0} {
        error "spare trial: no timed path to [pin_name $iterm]"
    }
    return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

proc slack_line {iterm} {
    note [format "  %-50s setup SS %7.1f ps  hold FF %7.1f ps" [pin_name $iterm] \
        [endpoint_slack $iterm slow max] [endpoint_slack $iterm fast min]]
}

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

# Logic values from the Liberty functions, for finding existing nets by
# what they compute
set ::functions [dict create]

proc cell_function {master pin} {
    set key $master/$pin
    if {![dict exists $::functions $key]} {
        set function ""
        foreach cell [get_lib_cells */$master] {
            foreach lib_pin [get_lib_pins -of_objects $cell] {
                if {[get_name $lib_pin] eq $pin} {
                    set function [get_property $lib_pin function]
                }
            }
            break
        }
        if {$function eq ""} {
            error "spare trial: no function for $master $pin"
        }
        dict set ::functions $key [string map {* && + ||} $function]
    }
    return [dict get $::functions $key]
}

# Value of a net for the register states (Q) and port values in ::state
proc value {net} {
    set name [$net getName]
    if {[dict exists $::memo $name]} {
        return [dict get $::memo $name]
    }
    set source [driver $net]
    if {$source eq ""} {
        set port [lindex [$net getBTerms] 0]
        if {$port eq "" || ![dict exists $::state [$port getName]]} {
            error "spare trial: $name is no port of the support"
        }
        set result [dict get $::state [$port getName]]
    } else {
        set inst [$source getInst]
        set pin [[$source getMTerm] getName]
        if {[sequential $inst]} {
            if {![dict exists $::state [$inst getName]]} {
                error "spare trial: [$inst getName] is not in the support"
            }
            set q [dict get $::state [$inst getName]]
            set result [expr {$pin eq "QN" ? !$q : $q}]
        } else {
            set master [[$inst getMaster] getName]
            set function [cell_function $master $pin]
            set values [dict create]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    dict set values [[$input getMTerm] getName] [value [$input getNet]]
                }
            }
            set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
            set result [expr [subst $expression]]
        }
    }
    dict set ::memo $name $result
    return $result
}

# Registers and ports behind a net, through logic; empty past limit cells
proc support {net {limit 400}} {
    set found [dict create]
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[dict size $seen] > $limit} {
            return {}
        }
        set source [driver $net]
        if {$source eq ""} {
            foreach port [$net getBTerms] {
                dict set found [$port getName] 1
            }
            continue
        }
        set inst [$source getInst]
        if {[sequential $inst]} {
            dict set found [$inst getName] 1
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
    return [dict keys $found]
}

# Existing nets that compute a function. variables maps names in the
# expression to registers (by RTL name) or ports; vectors are dicts of those
# names. Returns {net polarity} pairs, polarity 1 for the function itself.
proc matching_nets {candidates variables vectors expression} {
    set keys [dict create]
    dict for {name source} $variables {
        if {[dict exists $::registers $source]} {
            dict set keys $name [[register $source] getName]
        } else {
            dict set keys $name $source
        }
    }
    set allowed [dict values $keys]
    set found {}
    foreach net $candidates {
        set inputs [support $net]
        if {[llength $inputs] == 0} {
            continue
        }
        set inside 1
        foreach input $inputs {
            if {[lsearch -exact $allowed $input] < 0} {
                set inside 0
                break
            }
        }
        if {!$inside} {
            continue
        }
        set same 1
        set opposite 1
        foreach vector $vectors {
            set ::state [dict create]
            set ::memo [dict create]
            dict for {name key} $keys {
                dict set ::state $key [dict get $vector $name]
            }
            set expected [expr [regsub -all {\m([a-z][a-z0-9_]*)\M} $expression {[dict get $vector \1]}]]
            set actual [value $net]
            if {$actual != $expected} {
                set same 0
            } else {
                set opposite 0
            }
        }
        if {$same} {
            lappend found [list $net 1]
        } elseif {$opposite} {
            lappend found [list $net 0]
        }
    }
    return $found
}

expr {srand(1500)}

proc random_vector {names} {
    set vector [dict create]
    foreach name $names {
        dict set vector $name [expr {int(rand() * 2)}]
    }
    return $vector
}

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
            set net [$output getNet]
            set loads 0
            foreach iterm [$net getITerms] {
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

# Live nets in and around the cone, where existing logic is looked for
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

# Existing nets by function
proc pick {what found place {polarity ""}} {
    set best ""
    foreach entry $found {
        lassign $entry net sense
        if {$polarity ne "" && $sense != $polarity} {
            continue
        }
        set d [distance [net_place $net] $place]
        if {$best eq "" || $d < $best_distance} {
            set best $entry
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "spare trial: no existing net for $what"
    }
    note "  $what: [[lindex $best 0] getName] ([expr {[lindex $best 1] ? "true" : "inverted"}])"
    return $best
}

set regs_place [center [register u_regs.request_q]]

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
note "existing nets:"
set selected_found [matching_nets $candidates $address_variables $address_vectors {!a0 && a1 && a2 && !a3 && a4 && !a5}]
lassign [pick "address 0x16" $selected_found $regs_place 0] not_selected

# Round load, and the reset the flags' next state takes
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
    lappend data_nets [pick "write data bit $lane" \
        [matching_nets $candidates [dict create d "u_regs.data_q\[$lane\]"] {{d 0} {d 1}} {d}] \
        [center [register "u_regs.data_q\[$lane\]"]] 1]
}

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

# Spare groups and their cells
set ::groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(g[0-9]+)_sdfh_1$} [$inst getName] -> group]} {
        dict set ::groups $group [center $inst]
    }
}
note "spare groups: [dict size $::groups]"
set ::used [dict create]
set ::changed [dict create]

proc touch {net} {
    dict set ::changed [$net getName] $net
}

proc spare {group cell} {
    for {set k 1} {$k <= 3} {incr k} {
        set name spare_${group}_${cell}_$k
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && ![dict exists $::used $name]} {
            dict set ::used $name $inst
            $inst setDoNotTouch 0
            return $inst
        }
    }
    error "spare trial: group $group has no $cell left"
}

proc free_count {group cell} {
    set count 0
    for {set k 1} {$k <= 3} {incr k} {
        set name spare_${group}_${cell}_$k
        if {[$::block findInst $name] ne "NULL" && ![dict exists $::used $name]} {
            incr count
        }
    }
    return $count
}

proc nearest_group {place needs} {
    set best ""
    dict for {group where} $::groups {
        set enough 1
        dict for {cell count} $needs {
            if {[free_count $group $cell] < $count} {
                set enough 0
            }
        }
        if {!$enough} {
            continue
        }
        set d [distance $where $place]
        if {$best eq "" || $d < $best_distance} {
            set best $group
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "spare trial: no group left with $needs"
    }
    return $best
}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "spare trial: net $name exists"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# A spare gate on the given inputs, driving a new net
proc gate {group cell name pins inputs} {
    set inst [spare $group $cell]
    foreach pin $pins net $inputs {
        connect [$inst findITerm $pin] $net
    }
    set output [new_net $name]
    connect [$inst findITerm Y] $output
    return $output
}

proc tie_net {place value} {
    set best ""
    dict for {group where} $::groups {
        set d [distance $where $place]
        if {$best eq "" || $d < $best_distance} {
            set best $group
            set best_distance $d
        }
    }
    set net [$::block findNet spare_${best}_[expr {$value ? "hi" : "lo"}]]
    if {$net eq "NULL"} {
        error "spare trial: group $best has no tie net"
    }
    return $net
}

proc tie {iterm value} {
    connect $iterm [tie_net [center [$iterm getInst]] $value]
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
    set data [lindex [lindex $data_nets $lane] 0]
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

# Spare cells used, and how far each reaches for its nearest original
# driver or load (functional pins only)
set by_type [dict create]
set longest 0
set longest_cell ""
foreach name [lsort [dict keys $::used]] {
    set inst [dict get $::used $name]
    regexp {^spare_g[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> cell
    dict incr by_type $cell
    set reach ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0 ||
            [lsearch -exact {CLK SE SI} [[$iterm getMTerm] getName]] >= 0} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[string match spare_* [$other_inst getName]] || [[$other getMTerm] getName] eq "SI"} {
                continue
            }
            set d [distance [center $inst] [center $other_inst]]
            if {$reach eq "" || $d < $reach} {
                set reach $d
            }
        }
    }
    if {$reach eq ""} {
        set text "only spare cells"
    } else {
        set text "[um $reach] um"
        if {$reach > $longest} {
            set longest $reach
            set longest_cell $name
        }
    }
    note [format "  %-24s %-12s nearest original %s" $name [[$inst getMaster] getName] $text]
}
note "spare cells used: [dict size $::used] ([join [lmap {cell count} $by_type { list $cell $count }] {, }])"
note "longest reach: [um $longest] um ($longest_cell)"

# Routing of every changed net, the base layers held
foreach net [dict values $::changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "nets rewired: [dict size $::changed]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_OUT).drc -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
check_placement

set chains_after [chain_lengths]
note "scan chain lengths after: $chains_after"
if {$chains_after ne $chains_before} {
    error "spare trial: scan chains changed"
}

# Timing of the new and rewired paths, extracted
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(DESIGN_OUT)].spef
write_spef $spef
read_spef $spef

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
