# Release 1.1 ECO on the routed 1.0 tile: the SATURATE register
#
# Every 1.0 cell keeps its place. Filler is taken out only in small windows
# where the new cells go, and put back after routing.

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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes 4
set cell_suffix _ASAP7_75t_L

# Registers of the 1.0 netlist, by their RTL names. The database keeps
# bus brackets escaped.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> rtl_name]} {
        dict set registers [string map {\\ ""} $rtl_name] $inst
    }
}
note "1.0 scan flops found: [dict size $registers]"

proc register {rtl_name} {
    if {![dict exists $::registers $rtl_name]} {
        error "eco: no register $rtl_name in the 1.0 layout"
    }
    return [dict get $::registers $rtl_name]
}

# The registers are scan flops with only QN, so logic is built from their
# inverted outputs.
proc inverted {rtl_name} {
    set net [[[register $rtl_name] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "eco: $rtl_name has no QN net"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set count [llength $insts]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Nets of a buffer tree below a port (buffers and delay cells), each with
# its driver's place
proc tree_nets {port_name} {
    set net [[$::block findBTerm $port_name] getNet]
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set source [driver $net]
        set place [expr {$source eq "" ? {0 0} : [center [$source getInst]]}]
        lappend found [list $net $place]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match {[BH][UB]*} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc nearest_net {candidates place} {
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign $candidate net where
        set d [distance $where $place]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    return $best
}

# Scan chains from their inputs, through buffers, to the flops that they reach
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
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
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

note "scan chain lengths before: [chain_lengths]"

# New cells, each placed first at the centre of what it serves
set new_cells {}
set changed_nets [dict create]

proc touch {net} {
    dict set ::changed_nets [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

proc new_cell {master name place} {
    set master_object [$::db findMaster $master$::cell_suffix]
    if {$master_object eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $::block $master_object $name]
    lassign $place x y
    $inst setLocation [expr {$x - [$master_object getWidth] / 2}] [expr {$y - [$master_object getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# A gate: its inputs in pin order, and a new output net
proc gate {master name place pins inputs} {
    set inst [new_cell $master eco_$name $place]
    foreach pin $pins net $inputs {
        join_pin $inst $pin $net
    }
    set output [new_net eco_${name}_y]
    join_pin $inst Y $output
    return $output
}

# Where the new logic goes
set lane_places {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set sources {}
    foreach name {below_range_q above_range_q round_q} {
        lappend sources [register "g_lane\[$lane\].u_lane.$name"]
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend sources [register "g_lane\[$lane\].u_lane.shifted_q\[$bit\]"]
    }
    lappend lane_places [centroid $sources]
}
set decode_sources [list [register u_regs.request_q] [register u_regs.write_q]]
for {set bit 0} {$bit < 6} {incr bit} {
    lappend decode_sources [register "u_regs.address_q\[$bit\]"]
}
set decode_place [centroid $decode_sources]
set flag_places {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend flag_places [centroid [list [register "u_regs.read_data_q\[$lane\]"] [register "u_regs.data_q\[$lane\]"]]]
}

note "lane logic at (um): [lmap place $lane_places { format {%.1f %.1f} {*}[lmap v $place { expr {$v / double($dbu)} }] }]"
note "address decode at (um): [format {%.1f %.1f} {*}[lmap v $decode_place { expr {$v / double($dbu)} }]]"
note "flags at (um): [lmap place $flag_places { format {%.1f %.1f} {*}[lmap v $place { expr {$v / double($dbu)} }] }]"

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock leaves that no gate stops, and the timing of their sinks in the 1.0
# layout, from its extraction. The new flops' scan enable is the one of
# the read data flops beside them, whose hold the 1.0 flow has mended.
set clock_leaves {}
foreach candidate [tree_nets clk] {
    lassign $candidate net where
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend clock_leaves $candidate
            break
        }
    }
}
note "ungated clock leaves: [llength $clock_leaves]"

# Latest arrival at SS and earliest at FF over a leaf's clock pins, and the
# worst hold over its flops' D and SI pins (the flow's SDC leaves scan_en
# free, so functional and shift paths are both timed)
proc leaf_timing {net} {
    set latest 0.0
    set earliest 1e9
    set hold 1e9
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set clock_pin [get_pins [pin_name $iterm]]
        set latest [expr {max($latest, [get_property $clock_pin arrival_max_rise])}]
        set earliest [expr {min($earliest, [get_property $clock_pin arrival_min_rise])}]
        foreach data {D SI} {
            if {[$inst findITerm $data] ne "NULL"} {
                set hold [expr {min($hold, [get_property [get_pins [pin_name [$inst findITerm $data]]] slack_min])}]
            }
        }
        incr sinks
    }
    return [list $sinks $latest $earliest $hold]
}

read_spef $::env(SPEF_IN)
set leaf_before [dict create]
foreach candidate $clock_leaves {
    set net [lindex $candidate 0]
    dict set leaf_before [$net getName] [leaf_timing $net]
}

# Filler out of a window around each place, grown until the filler taken
# out is three times as wide as the cells that go there. A window is kept
# off the core's edge, where it would be cut in half.
proc fill_cells {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc clear_window {place width_needed} {
    set core [$::block getCoreArea]
    set margin [expr {2 * $::dbu}]
    lassign $place x y
    set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
    set half_width [expr {1.0 * $::dbu}]
    set half_height [expr {0.6 * $::dbu}]
    set fill [fill_cells]
    while 1 {
        set inside {}
        set width 0
        foreach inst $fill {
            set box [$inst getBBox]
            if {[$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width &&
                [$box yMax] > $y - $half_height && [$box yMin] < $y + $half_height} {
                lappend inside $inst
                incr width [$box getDX]
            }
        }
        if {$width >= 3 * $width_needed * $::dbu || $half_width > 10 * $::dbu} {
            break
        }
        set half_width [expr {$half_width * 1.3}]
        set half_height [expr {$half_height * 1.3}]
    }
    foreach inst $inside {
        odb::dbInst_destroy $inst
    }
    note [format "window %.1f x %.1f um at %.1f %.1f: %d filler cells, %.1f um of rows" \
        [expr {2 * $half_width / $::dbu}] [expr {2 * $half_height / $::dbu}] \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [llength $inside] [expr {$width / double($::dbu)}]]
    return [list [llength $inside] [list $x $y]]
}

# Widths of the cells for each place, in um
set fill_removed 0
set moved_places {}
set flags_centre [list \
    [expr {[tcl::mathop::+ {*}[lmap place $flag_places { lindex $place 0 }]] / $lanes}] \
    [expr {[tcl::mathop::+ {*}[lmap place $flag_places { lindex $place 1 }]] / $lanes}]]
foreach {places width} [list $lane_places 4.5 [list $decode_place] 2.5 [list $flags_centre] [expr {3.6 * $lanes}]] {
    set kept {}
    foreach place $places {
        lassign [clear_window $place $width] removed centre
        incr fill_removed $removed
        lappend kept $centre
    }
    lappend moved_places $kept
}
lassign $moved_places lane_places decode_places flags_centres
set decode_place [lindex $decode_places 0]
set flag_places [lrepeat $lanes [lindex $flags_centres 0]]
note "filler cells removed: $fill_removed"

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.05
global_route -start_incremental
estimate_parasitics -global_routing
note [format "1.0 tile (global route parasitics): setup SS %.1f ps, hold FF %.1f ps" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# The reset comes from the net of the reset tree nearest to the decode,
# through delay cells if hold asks for them.
proc reset_net_feeding {net reset_nets} {
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {[lsearch -exact $reset_nets $net] >= 0} {
            return $net
        }
        set source [driver $net]
        if {$source eq "" || [[[$source getInst] getMaster] isSequential]} {
            continue
        }
        foreach input [[$source getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet]
            }
        }
    }
    return ""
}

set reset_tree [tree_nets rst_n]
set reset_nets [lmap entry $reset_tree { lindex $entry 0 }]
set reset_source [nearest_net [lrange $reset_tree 1 end] $decode_place]
note "reset for the flags: [$reset_source getName]"
set rst_n $reset_source
set reset_delays 0

# Address 0x16, and a write of it
set low_bits_clear [gate NOR3x1 address_low_clear $decode_place {A B C} \
    [list [inverted "u_regs.address_q\[1\]"] [inverted "u_regs.address_q\[2\]"] [inverted "u_regs.address_q\[4\]"]]]
set high_bits_clear [gate AND3x1 address_high_clear $decode_place {A B C} \
    [list [inverted "u_regs.address_q\[0\]"] [inverted "u_regs.address_q\[3\]"] [inverted "u_regs.address_q\[5\]"]]]
set selected [gate AND2x2 saturate_selected $decode_place {A B} [list $low_bits_clear $high_bits_clear]]
set not_selected [gate NAND2x1 saturate_not_selected $decode_place {A B} [list $low_bits_clear $high_bits_clear]]
set write_request [gate NOR2x1 saturate_write_request $decode_place {A B} \
    [list [inverted u_regs.request_q] [inverted u_regs.write_q]]]
set not_cleared [gate NAND2x1 saturate_not_cleared $decode_place {A B} [list $selected $write_request]]
set round_load_n [inverted u_sequencer.rs_valid_q]

set flag_flops {}

for {set lane 0} {$lane < $lanes} {incr lane} {
    set place [lindex $lane_places $lane]
    set prefix "g_lane\[$lane\].u_lane"

    # The clamp path of RS: below or above int16, or 32767 with the round bit set
    set groups {{0 1 2 3} {4 5 6 7} {8 9 10 11} {12 13 14}}
    set any_clear {}
    foreach group $groups index {0 1 2 3} {
        set inputs [lmap bit $group { inverted "$prefix.shifted_q\[$bit\]" }]
        set master [expr {[llength $inputs] == 4 ? "OR4x1" : "OR3x1"}]
        set pins [lrange {A B C D} 0 [expr {[llength $inputs] - 1}]]
        lappend any_clear [gate $master saturate_low_clear_${lane}_$index $place $pins $inputs]
    }
    set not_all_set [gate OR4x1 saturate_not_all_set_$lane $place {A B C D} $any_clear]
    set all_set_round [gate NOR2x1 saturate_all_set_round_$lane $place {A B} \
        [list $not_all_set [inverted "$prefix.round_q"]]]
    set round_overflow [gate AND2x2 saturate_round_overflow_$lane $place {A B} \
        [list $all_set_round [inverted "$prefix.shifted_q\[15\]"]]]
    set out_of_range [gate NAND2x1 saturate_out_of_range_$lane $place {A B} \
        [list [inverted "$prefix.below_range_q"] [inverted "$prefix.above_range_q"]]]
    set no_clamp [gate NOR2x1 saturate_no_clamp_$lane $place {A B} [list $out_of_range $round_overflow]]
    set set_flag [gate NOR2x1 saturate_set_$lane $place {A B} [list $round_load_n $no_clamp]]

    # The sticky flag: a set wins over a clear, and reset clears it
    set place [lindex $flag_places $lane]
    set flop [new_cell SDFHx1 "u_regs.saturate_q\\\[$lane\\\]\$_SDFF_PP0_" $place]
    lappend flag_flops $flop
    set flag_n [new_net eco_saturate_flag_n_$lane]
    join_pin $flop QN $flag_n
    set clear [gate NOR2x1 saturate_clear_$lane $place {A B} [list $not_cleared [inverted "u_regs.data_q\[$lane\]"]]]
    set held [gate NOR2x1 saturate_held_$lane $place {A B} [list $flag_n $clear]]
    set next [gate OA21x2 saturate_next_$lane $place {A1 A2 B} [list $set_flag $held $rst_n]]
    join_pin $flop D $next
    join_pin $flop CLK [nearest_net $clock_leaves $place]
    join_pin $flop SE [[[register "u_regs.read_data_q\[$lane\]"] findITerm SE] getNet]

    # Read data: address 0x16 reads 0 in 1.0, so the flag joins the read
    # word ahead of the gate that applies the reset, which is the late input
    # of that gate and stays untouched.
    set read_flop [register "u_regs.read_data_q\[$lane\]"]
    set last_gate [[driver [[$read_flop findITerm D] getNet]] getInst]
    set word_pin ""
    foreach input [$last_gate getITerms] {
        if {[$input isInputSignal] && [reset_net_feeding [$input getNet] $reset_nets] eq ""} {
            if {$word_pin ne ""} {
                error "eco: [$last_gate getName] has two inputs without the reset"
            }
            set word_pin $input
        }
    }
    if {$word_pin eq ""} {
        error "eco: every input of [$last_gate getName] depends on the reset"
    }
    set word [$word_pin getNet]
    set function [[$last_gate getMaster] getName]
    switch -glob -- $function {
        NOR2* - NAND2* {
            set word_next [gate OA21x2 saturate_read_word_$lane $place {A1 A2 B} [list $not_selected $flag_n $word]]
        }
        AND2* - OR2* {
            set flag_read [gate NOR2x1 saturate_read_$lane $place {A B} [list $flag_n $not_selected]]
            set word_next [gate OR2x2 saturate_read_word_$lane $place {A B} [list $word $flag_read]]
        }
        default {
            error "eco: the read data gate [$last_gate getName] is a $function"
        }
    }
    note "read data $lane: word joins [$last_gate getName] ($function) at [[$word_pin getMTerm] getName]"
    join_pin $last_gate [[$word_pin getMTerm] getName] $word_next
}

foreach flop $flag_flops {
    note "[$flop getName]: clock [[[$flop findITerm CLK] getNet] getName], scan enable [[[$flop findITerm SE] getNet] getName]"
}

# Scan: the flags go between the nearest flop of a chain and its successor
set flags_place [centroid $flag_flops]
set best ""
foreach inst [dict values $registers] {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} {
        continue
    }
    set d [distance [center $inst] $flags_place]
    if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
    }
}
set successor_si [$best findITerm SI]
set chain_net [$successor_si getNet]
note "flags enter the chain ahead of [$best getName] (from net [$chain_net getName])"
set previous $chain_net
set ordered [lsort -command {apply {{a b} {
    expr {[distance [center $a] [center $::best]] < [distance [center $b] [center $::best]] ? 1 : -1}
}}} $flag_flops]
foreach flop $ordered {
    join_pin $flop SI $previous
    set previous [[$flop findITerm QN] getNet]
}
join_pin $best SI $previous

# Placement: only the new cells move
proc place_new_cells {} {
    set statuses {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::new_cells $inst] < 0} {
            lappend statuses [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $statuses {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

proc reroute_changed_nets {} {
    foreach net [dict values $::changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

place_new_cells
check_placement

set moved 0.0
foreach inst $new_cells {
    set box [$inst getBBox]
    note [format "%-44s %-10s %7.2f %7.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
note "new cells: [llength $new_cells]"

# Routing of every changed net, from scratch
reroute_changed_nets
note "nets rewired: [dict size $changed_nets]"
global_route -end_incremental
note "scan chain lengths after: [chain_lengths]"

# Timing of the new paths. Hold at FF is mended with delay cells ahead of
# the endpoint, since the tile's margin is a few ps and a scan hop from a
# neighbouring flop is a bare wire.
set endpoints {}
foreach flop $flag_flops {
    lappend endpoints [$flop findITerm D] [$flop findITerm SI]
    set read_flop [register "u_regs.read_data_q\[[lsearch -exact $flag_flops $flop]\]"]
    lappend endpoints [$read_flop findITerm D]
}
lappend endpoints [$best findITerm SI]

proc endpoint_slack {iterm corner kind} {
    set pin [get_pins [pin_name $iterm]]
    set paths [find_timing_paths -to $pin -corner $corner -path_delay $kind]
    if {[llength $paths] == 0} {
        error "eco: no timed path to [pin_name $iterm]"
    }
    return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

proc report_new_paths {title} {
    note "$title"
    foreach iterm $::endpoints {
        note [format "  %-50s setup SS %7.1f ps  hold FF %7.1f ps" [pin_name $iterm] \
            [endpoint_slack $iterm slow max] [endpoint_slack $iterm fast min]]
    }
    note [format "  whole tile: setup SS %.1f ps, hold FF %.1f ps" \
        [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
}

proc worst_hold_start {iterm} {
    set path [lindex [find_timing_paths -to [get_pins [pin_name $iterm]] -corner fast -path_delay min] 0]
    return [get_full_name [get_property $path startpoint]]
}

set hold_margin 10.0
set delay_cells 0
estimate_parasitics -global_routing
report_new_paths "new paths after placement (global route parasitics)"
for {set round 0} {$round < 4} {incr round} {
    set delay_reset 0
    set delay_pins {}
    foreach iterm $endpoints {
        if {[endpoint_slack $iterm fast min] >= $hold_margin} {
            continue
        }
        if {[worst_hold_start $iterm] eq "rst_n"} {
            set delay_reset 1
        } else {
            lappend delay_pins $iterm
        }
    }
    if {!$delay_reset && [llength $delay_pins] == 0} {
        break
    }
    if {$delay_reset} {
        set cell [new_cell HB1xp67 eco_reset_delay_$reset_delays $decode_place]
        set delayed [new_net eco_reset_n_delayed_$reset_delays]
        foreach iterm [$rst_n getITerms] {
            if {![$iterm isInputSignal] || [lsearch -exact $new_cells [$iterm getInst]] < 0} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            $iterm disconnect
            [$inst findITerm $pin] connect $delayed
        }
        join_pin $cell A $rst_n
        join_pin $cell Y $delayed
        set rst_n $delayed
        incr reset_delays
        incr delay_cells
    }
    foreach iterm $delay_pins {
        set net [$iterm getNet]
        set cell [new_cell HB1xp67 eco_hold_$delay_cells [center [$iterm getInst]]]
        set delayed [new_net eco_hold_${delay_cells}_y]
        join_pin $cell A $net
        join_pin $cell Y $delayed
        join_pin [$iterm getInst] [[$iterm getMTerm] getName] $delayed
        incr delay_cells
    }
    place_new_cells
    reroute_changed_nets
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(REPORT_OUT).worst
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $::env(REPORT_OUT).worst
note "delay cells for hold: $delay_cells ([expr {$reset_delays}] on the reset)"
report_new_paths "new paths before detailed routing (global route parasitics)"
check_placement

# Detailed routing of the changed nets, then fill in the gaps
detailed_route -output_drc $::env(REPORT_OUT).drc -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
set fill_masters {}
foreach vt {L SL} {
    foreach fill {FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${fill}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement

set fill_after [llength [fill_cells]]
note "filler cells after: $fill_after"

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(DESIGN_OUT)].spef
write_spef $spef
read_spef $spef
report_new_paths "new paths after detailed routing (extracted)"

note "clock leaves of the new flops, 1.0 and now (extracted): sinks, latest arrival SS, earliest arrival FF, worst hold of their flops"
foreach name [lsort -unique [lmap flop $flag_flops { [[$flop findITerm CLK] getNet] getName }]] {
    lassign [dict get $leaf_before $name] sinks latest earliest hold
    note [format "  %-20s 1.0: %4d sinks %7.1f %7.1f %6.1f ps" $name $sinks $latest $earliest $hold]
    lassign [leaf_timing [$block findNet $name]] sinks latest earliest hold
    note [format "  %-20s now: %4d sinks %7.1f %7.1f %6.1f ps" $name $sinks $latest $earliest $hold]
}

write_db $::env(DESIGN_OUT)

close $report
