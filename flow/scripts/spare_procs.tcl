# Procedures of the spare-cell changes: nets by function, spare cells, connections

proc note {args} {
    puts $::report [join $args]
    puts [join $args]
}

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

# Scan flops by their RTL names, brackets unescaped
proc find_registers {} {
    set ::registers [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> rtl_name]} {
            dict set ::registers [string map {\\ ""} $rtl_name] $inst
        }
    }
    note "scan flops with RTL names: [dict size $::registers]"
}

proc register {rtl_name} {
    if {![dict exists $::registers $rtl_name]} {
        error "spare change: no register $rtl_name"
    }
    return [dict get $::registers $rtl_name]
}

proc inverted {rtl_name} {
    set net [[[register $rtl_name] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "spare change: $rtl_name has no QN net"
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
    error "spare change: net [$net getName] has no cell"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}

# Scan chains from their inputs to their outputs. From each flop the next
# scan input is the nearest one behind buffers and inverters, since hold
# repair leaves delay cells in the chains and some share a net with logic.
proc next_scan_input {net} {
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return [$iterm getInst]
            }
        }
        if {$depth >= 6} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return ""
}

proc chain_lengths {} {
    set lengths {}
    for {set chain 0} {$chain < 4} {incr chain} {
        set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set count 0
        while {$count < 10000} {
            set flop [next_scan_input $net]
            if {$flop eq ""} {
                set ::chain_end($chain) [$net getName]
                break
            }
            incr count
            set net [[$flop findITerm QN] getNet]
        }
        lappend lengths $count
    }
    return $lengths
}

proc endpoint_slack {iterm corner kind} {
    set paths [find_timing_paths -to [get_pins [pin_name $iterm]] -corner $corner -path_delay $kind]
    if {[llength $paths] == 0} {
        error "spare change: no timed path to [pin_name $iterm]"
    }
    return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

proc slack_line {iterm} {
    note [format "  %-50s setup SS %7.1f ps  hold FF %7.1f ps" [pin_name $iterm] \
        [endpoint_slack $iterm slow max] [endpoint_slack $iterm fast min]]
}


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
            error "spare change: no function for $master $pin"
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
            error "spare change: $name is no port of the support"
        }
        set result [dict get $::state [$port getName]]
    } else {
        set inst [$source getInst]
        set pin [[$source getMTerm] getName]
        if {[sequential $inst]} {
            if {![dict exists $::state [$inst getName]]} {
                error "spare change: [$inst getName] is not in the support"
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
# names. An expression {call PROC} takes the value from PROC of the vector.
# Returns {net polarity} pairs, polarity 1 for the function itself.
proc matching_nets {candidates variables vectors expression {limit 400}} {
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
        set inputs [support $net $limit]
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
            if {[lindex $expression 0] eq "call"} {
                set expected [{*}[lrange $expression 1 end] $vector]
            } else {
                set expected [expr [regsub -all {\m([a-z][a-z0-9_]*)\M} $expression {[dict get $vector \1]}]]
            }
            set actual [value $net]
            if {$actual != $expected} {
                set same 0
            } else {
                set opposite 0
            }
            if {!$same && !$opposite} {
                break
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
        error "spare change: no existing net for $what"
    }
    note "  $what: [[lindex $best 0] getName] ([expr {[lindex $best 1] ? "true" : "inverted"}])"
    return $best
}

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
    error "spare change: group $group has no $cell left"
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
        error "spare change: no group left with $needs"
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
        error "spare change: net $name exists"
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
        error "spare change: group $best has no tie net"
    }
    dict set ::tie_cells spare_${best}_[expr {$value ? "tiehi" : "tielo"}]_1 1
    return $net
}

proc tie {iterm value} {
    connect $iterm [tie_net [center [$iterm getInst]] $value]
}


# Spare groups by the place of their flop
proc find_groups {} {
    set ::groups [dict create]
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_(g[0-9]+)_sdfh_1$} [$inst getName] -> group]} {
            dict set ::groups $group [center $inst]
        }
    }
    note "spare groups: [dict size $::groups]"
    set ::used [dict create]
    set ::changed [dict create]
    set ::tie_cells [dict create]
}

# Spare cells used, and how far each reaches for its nearest original
# driver or load (functional pins only)
proc report_used {} {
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
    set by_group [dict create]
    foreach name [lsort [dict keys $::used]] {
        regexp {^spare_(g[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group cell
        dict lappend by_group $group $cell
    }
    dict for {group cells} $by_group {
        note "  group $group: [join $cells {, }]"
    }
    note "longest reach: [um $longest] um ($longest_cell)"
}

# The routed tile at SS and FF with its constraints
proc open_tile {} {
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
    set ::block [ord::get_db_block]
    set ::dbu [$::block getDbUnitsPerMicron]
}

# Routing of every changed net, the base layers held; the chains must keep
# their lengths. Then the extraction that the timing lines read.
proc route_changes {chains_before} {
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
        foreach chain {0 1 2 3} {
            note "  chain $chain ends at net $::chain_end($chain)"
        }
        write_db [file rootname $::env(DESIGN_OUT)].failed.odb
        error "spare change: scan chains changed"
    }

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(DESIGN_OUT)].spef
    write_spef $spef
    read_spef $spef
}
