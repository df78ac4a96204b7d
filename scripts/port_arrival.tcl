# Clock arrival at the cluster's stream port registers, one corner a session

proc fail {message} {
    puts "FAIL $message"
    puts "PORT ARRIVAL FAIL"
    exit 1
}

set corner $::env(ARRIVAL_CORNER)
set label $::env(ARRIVAL_LABEL)

# Design, libraries and constraints
set libs [concat $::env(ARRIVAL_LIBS) $::env(ARRIVAL_BLOCK_LIB)]
foreach path [concat $::env(ARRIVAL_DB) $::env(ARRIVAL_SPEF) $::env(ARRIVAL_SDC) $libs] {
    if {![file exists $path]} {
        fail "missing $path"
    }
}
if {[llength $::env(ARRIVAL_LIBS)] == 0} {
    fail "no standard cell libraries for $corner"
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(ARRIVAL_DB)
read_sdc $::env(ARRIVAL_SDC)
read_spef $::env(ARRIVAL_SPEF)
set_propagated_clock [all_clocks]

# Port registers, found by walking the nets from each stream port through
# buffers and inverters. Any other cell on the way stops the run, because the
# set would then hold more than the port registers. The database escapes the
# brackets in instance names and the timer does not, so the escapes are dropped.
set block [ord::get_db_block]
set passing {^(BUF|HB|INV)}
set storing {^(DFF|SDF)}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend found $iterm
        }
    }
    return $found
}

proc registers_fed_by {port} {
    global passing storing
    set registers {}
    set nets [list [$port getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $storing $master]} {
                lappend registers [string map {\\ ""} [$inst getName]]
            } elseif {[regexp $passing $master]} {
                foreach output [signal_iterms $inst out] {
                    lappend nets [$output getNet]
                }
            } else {
                fail "[$port getName] reaches [$inst getName] ($master)"
            }
        }
    }
    return $registers
}

proc register_feeding {port} {
    global passing storing
    set net [$port getNet]
    while {1} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            fail "[$port getName]: [llength $drivers] drivers on [$net getName]"
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $storing $master]} {
            return [list [string map {\\ ""} [$inst getName]]]
        }
        if {![regexp $passing $master]} {
            fail "[$port getName] is driven through [$inst getName] ($master)"
        }
        set inputs [signal_iterms $inst in]
        if {[llength $inputs] != 1} {
            fail "[$port getName]: [$inst getName] has [llength $inputs] inputs"
        }
        set net [[lindex $inputs 0] getNet]
    }
}

set registers [dict create]
set inputs 0
set outputs 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^(sin_|sout_)} $name] && [$port getNet] eq "NULL"} {
        fail "$name has no net"
    }
    if {[regexp {^(sin_valid|sin_last|sin_data|sout_credit)(\[[0-9]+\])?$} $name]} {
        set found [registers_fed_by $port]
        incr inputs
    } elseif {[regexp {^(sout_valid|sout_last|sout_data)(\[[0-9]+\])?$} $name]} {
        set found [register_feeding $port]
        incr outputs
    } else {
        continue
    }
    if {[llength $found] != 1} {
        fail "$name: [llength $found] registers ([join $found {, }])"
    }
    set register [lindex $found 0]
    if {[dict exists $registers $register]} {
        fail "$name and [dict get $registers $register] share the register $register"
    }
    dict set registers $register $name
}
if {$inputs == 0 || $outputs == 0} {
    fail "no stream ports ($inputs inputs, $outputs outputs)"
}

# Late and early arrival of the rising edge at each register's clock pin
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $registers $register]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $register [dict get $registers $register] $late $early]
}
if {[llength $arrivals] != [dict size $registers]} {
    fail "[expr {[dict size $registers] - [llength $arrivals]}] port registers have no clocked pin"
}

set count [llength $arrivals]
set late_values [lmap entry $arrivals {lindex $entry 2}]
set early_values [lmap entry $arrivals {lindex $entry 3}]
set late_mean [expr {[tcl::mathop::+ {*}$late_values] / $count}]
set early_mean [expr {[tcl::mathop::+ {*}$early_values] / $count}]
set late_sorted [lsort -real $late_values]

set handle [open $::env(ARRIVAL_OUT) w]
puts $handle "# $label $corner: register port late_ps early_ps"
puts $handle [format "mean %s %d %.2f %.2f" $corner $count $late_mean $early_mean]
foreach entry [lsort -index 1 -dictionary $arrivals] {
    lassign $entry register port late early
    puts $handle [format "%s %s %.2f %.2f" $register $port $late $early]
}
close $handle

puts [format "%s %s: %d port registers (%d input and %d output bits), late arrival %.1f to %.1f, mean %.1f ps, early mean %.1f ps" \
    $label $corner $count $inputs $outputs [lindex $late_sorted 0] [lindex $late_sorted end] $late_mean $early_mean]
puts "PORT ARRIVAL DONE"
exit 0
