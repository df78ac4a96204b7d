# Stream port registers beside their pins

# Global placement leaves each port register near the logic that it feeds, up to 50 um from
# its pin. We move the port buffer to the pin and the register into the row beside it, and
# detailed placement makes both legal. The logic behind the register has the whole cycle.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_inset [expr {round(0.5 * $dbu)}]
set register_inset [expr {round(2.0 * $dbu)}]

proc port_register_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc port_register_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# The cells from the pin to its register: buffers, then one flip-flop D pin
proc port_register_path {bterm} {
    set path {}
    set net [$bterm getNet]
    while {1} {
        set loads [port_register_load $net]
        if {[llength $loads] != 1} {
            error "[$bterm getName] has [llength $loads] loads on [$net getName]"
        }
        set iterm [lindex $loads 0]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match {BUF*} $master] || [string match {HB*} $master]} {
            lappend path $inst
            set net [port_register_output $inst]
            continue
        }
        if {([string match {SDF*} $master] || [string match {DFF*} $master]) && [[$iterm getMTerm] getName] eq "D"} {
            lappend path $inst
            return $path
        }
        error "[$bterm getName] reaches [$inst getName] ($master), not a register"
    }
}

proc port_register_place {inst x pin_y core_y row_height} {
    set row [expr {int(($pin_y - $core_y) / $row_height)}]
    set y [expr {$core_y + $row * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set moved 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(sin_valid|sin_last|sin_data|sout_credit)\[} [$bterm getName]]} {
        continue
    }
    set pin [$bterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set west [expr {[$pin xMin] - [$core xMin] < [$core xMax] - [$pin xMax]}]
    set path [port_register_path $bterm]
    foreach inst $path {
        set width [[$inst getMaster] getWidth]
        set inset [expr {$inst eq [lindex $path end] ? $register_inset : $buffer_inset}]
        if {$west} {
            set x [expr {[$core xMin] + $inset}]
        } else {
            set x [expr {[$core xMax] - $inset - $width}]
        }
        port_register_place $inst $x $pin_y [$core yMin] $row_height
    }
    incr moved
}
if {$moved != 268} {
    error "moved $moved stream port registers, expected 268"
}
puts "Moved $moved stream port registers and their port buffers beside their pins"
