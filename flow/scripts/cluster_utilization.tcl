# Cell utilization of the cluster's end columns and strip, from a finished database

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Tiles bound the regions
set west [$die xMax]
set east [$die xMin]
set south_top [$die yMin]
set north_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vtc_tile"} {
        continue
    }
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    if {[string match *_r0_* [$inst getName]]} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}

# Logic cells by region, fill, taps and decaps left out
set area [dict create west 0 east 0 strip 0]
set count [dict create west 0 east 0 strip 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {FILL*} [$master getName]] || [string match {TAP*} [$master getName]]
            || [string match {DECAP*} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $west} {
        set region west
    } elseif {$x > $east} {
        set region east
    } elseif {$y > $south_top && $y < $north_bottom} {
        set region strip
    } else {
        continue
    }
    dict incr count $region
    dict set area $region [expr {[dict get $area $region] + double([$master getWidth]) * [$master getHeight]}]
}

set height [expr {[$die yMax] - [$die yMin]}]
set size [dict create \
    west [expr {double($west - [$die xMin]) * $height}] \
    east [expr {double([$die xMax] - $east) * $height}] \
    strip [expr {double($east - $west) * ($north_bottom - $south_top)}]]
foreach region {west east strip} {
    puts [format "%-6s %7d cells %9.1f um2 of %9.1f um2  %5.1f%%" $region [dict get $count $region] \
        [expr {[dict get $area $region] / $dbu / $dbu}] [expr {[dict get $size $region] / $dbu / $dbu}] \
        [expr {100.0 * [dict get $area $region] / [dict get $size $region]}]]
}
