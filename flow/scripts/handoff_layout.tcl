# Routed netlists and the pin list of one finished layout

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Netlists
# The routed netlist keeps fill, decap and tap cells, which the chip's LVS needs. The logic
# netlist leaves out every master of a physical-only type.
write_verilog $::env(NETLIST_OUT)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr removed
    }
}
puts "logic netlist: $removed physical cells of [llength $physical] masters left out"
write_verilog -remove_cells $physical $::env(LOGIC_NETLIST_OUT)

# Pin list
# A pin lies on the edge that its shape touches. Supply pins are left out, since their shapes
# are the grid's.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PINS_OUT) w]
puts $out "name,direction,edge,layer,x_um,y_um"
set count 0
set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
foreach name $names {
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        error "pin [$bterm getName] has no shape"
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
            } else {
                error "pin [$bterm getName] is inside the die"
            }
            puts $out [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                $edge [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr count
        }
    }
}
close $out
puts "pin list: $count pin shapes"
