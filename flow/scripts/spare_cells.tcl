# Spare-cell groups, placed after the tap cells

set ::spare_suffix _ASAP7_75t_L

# cell, count, master, input tie (lo or hi)
set ::spare_mix {
    {sdfh  1 SDFHx1    lo}
    {inv   2 INVxp33   lo}
    {nand2 3 NAND2xp33 hi}
    {nor2  3 NOR2xp33  lo}
    {nand3 1 NAND3xp33 hi}
    {nor3  1 NOR3xp33  lo}
    {aoi21 1 AOI21xp33 lo}
    {aoi22 1 AOI22xp33 lo}
    {oai22 1 OAI22xp33 hi}
    {xor2  1 XOR2xp5   lo}
    {buf   1 BUFx2     lo}
    {tielo 1 TIELOx1   -}
    {tiehi 1 TIEHIx1   -}
}

# The mix of the base layers after release 1.4: x1 NAND2 and NOR2, and more
# three-input gates for decodes built from registers
if {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) eq "next"} {
    set ::spare_mix {
        {sdfh  1 SDFHx1    lo}
        {inv   2 INVxp33   lo}
        {nand2 4 NAND2x1   hi}
        {nor2  3 NOR2x1    lo}
        {nand3 2 NAND3xp33 hi}
        {nor3  2 NOR3xp33  lo}
        {aoi21 1 AOI21xp33 lo}
        {aoi22 1 AOI22xp33 lo}
        {oai22 1 OAI22xp33 hi}
        {xor2  1 XOR2xp5   lo}
        {buf   1 BUFx2     lo}
        {tielo 1 TIELOx1   -}
        {tiehi 1 TIEHIx1   -}
    }
} elseif {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) ne "1.3"} {
    error "spare cells: SPARE_MIX is '$::env(SPARE_MIX)', not 1.3 or next"
}

proc spare_error {message} {
    error "spare cells: $message"
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}$::spare_suffix]
    if {$master eq "NULL"} {
        spare_error "no master ${name}$::spare_suffix"
    }
    return $master
}

proc spare_clock_net {clock} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        spare_error "no clock port $clock"
    }
    return [$port getNet]
}

proc spare_row_at {y x} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
            return $row
        }
    }
    return ""
}

# Occupied x spans of the instances already placed in the row that starts at y
proc spare_taken {y} {
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < $y + $::spare_row_height && [$box yMax] > $y} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    return $spans
}

proc spare_free {spans x0 x1} {
    foreach span $spans {
        lassign $span a b
        if {$a < $x1 && $b > $x0} {
            return $b
        }
    }
    return ""
}

# Places a row of instances side by side, centred on cx, in the row that
# starts at y; cells skip over instances already there (tap cells).
proc spare_place_row {insts cx y} {
    set block [ord::get_db_block]
    set site $::spare_site_width
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set row [spare_row_at $y $cx]
    if {$row eq ""} {
        spare_error "no row at y [expr {$y / 1000.0}] um under x [expr {$cx / 1000.0}] um"
    }
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + round(double($cx - $width / 2 - $origin) / $site) * $site}]
    set spans [spare_taken $y]
    foreach inst $insts {
        set w [[$inst getMaster] getWidth]
        while {[set end [spare_free $spans $x [expr {$x + $w}]]] ne ""} {
            set x [expr {$origin + (($end - $origin + $site - 1) / $site) * $site}]
        }
        if {$x + $w > [[$row getBBox] xMax]} {
            spare_error "group row at y [expr {$y / 1000.0}] um runs past its row"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend spans [list $x [expr {$x + $w}]]
        incr x $w
    }
}

# One group at grid point (cx, cy) in database units, clocked by clock
proc spare_group {index cx cy clock} {
    set block [ord::get_db_block]
    set group [format g%02d $index]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        spare_error "the netlist has no scan_en net"
    }
    set lo [odb::dbNet_create $block spare_${group}_lo]
    set hi [odb::dbNet_create $block spare_${group}_hi]
    set insts {}
    foreach entry $::spare_mix {
        lassign $entry cell count master tie
        for {set k 1} {$k <= $count} {incr k} {
            set inst [odb::dbInst_create $block [spare_master $master] spare_${group}_${cell}_$k]
            lappend insts $inst
            switch -- $cell {
                sdfh {
                    [$inst findITerm D] connect $lo
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm CLK] connect [spare_clock_net $clock]
                }
                tielo { [$inst findITerm L] connect $lo }
                tiehi { [$inst findITerm H] connect $hi }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect [expr {$tie eq "hi" ? $hi : $lo}]
                        }
                    }
                }
            }
            # The flop stays touchable, because the scan stitch, the tree
            # builder and hold repair must still connect its SI and CLK. No
            # repair resizes it, since every flow bars SDF* cells.
            if {$cell ne "sdfh"} {
                $inst setDoNotTouch 1
            }
        }
    }
    $lo setDoNotTouch 1
    $hi setDoNotTouch 1

    # Two rows of about equal width, the widest cells first
    set sorted [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $insts]
    set rows {{} {}}
    set widths {0 0}
    foreach inst $sorted {
        set r [expr {[lindex $widths 1] < [lindex $widths 0] ? 1 : 0}]
        lset rows $r [concat [lindex $rows $r] [list $inst]]
        lset widths $r [expr {[lindex $widths $r] + [[$inst getMaster] getWidth]}]
    }
    # The rows meet at the row boundary nearest the grid point
    set core [$block getCoreArea]
    set y0 [$core yMin]
    set boundary [expr {$y0 + round(double($cy - $y0) / $::spare_row_height) * $::spare_row_height}]
    spare_place_row [lindex $rows 0] $cx [expr {$boundary - $::spare_row_height}]
    spare_place_row [lindex $rows 1] $cx $boundary
    puts [format "Spare group %s on %s at (%.3f, %.3f) um" $group $clock \
        [expr {$cx / 1000.0}] [expr {$boundary / 1000.0}]]
}

set block [ord::get_db_block]
set ::spare_site_width [[lindex [$block getRows] 0] getSpacing]
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set groups {}

switch -- $::env(SPARE_LAYOUT) {
    tile {
        set n $::env(SPARE_GRID)
        set pitch_x [expr {double([$core dx]) / $n}]
        set pitch_y [expr {double([$core dy]) / $n}]
        for {set j 0} {$j < $n} {incr j} {
            for {set i 0} {$i < $n} {incr i} {
                lappend groups [list [expr {round([$core xMin] + ($i + 0.5) * $pitch_x)}] \
                    [expr {round([$core yMin] + ($j + 0.5) * $pitch_y)}] clk]
            }
        }
    }
    cluster {
        # Tile columns and the strip, from the placed tiles
        set columns {}
        set strip_lo {}
        set strip_hi {}
        set tiles_x0 {}
        set tiles_x1 {}
        foreach inst [$block getInsts] {
            if {![regexp {^u_tile_r([01])_c([0-9]+)$} [$inst getName] -> r c]} {
                continue
            }
            set box [$inst getBBox]
            dict set columns $c [list [$box xMin] [$box xMax]]
            if {$r == 0} {
                set strip_lo [expr {$strip_lo eq "" ? [$box yMax] : max($strip_lo, [$box yMax])}]
            } else {
                set strip_hi [expr {$strip_hi eq "" ? [$box yMin] : min($strip_hi, [$box yMin])}]
            }
            set tiles_x0 [expr {$tiles_x0 eq "" ? [$box xMin] : min($tiles_x0, [$box xMin])}]
            set tiles_x1 [expr {$tiles_x1 eq "" ? [$box xMax] : max($tiles_x1, [$box xMax])}]
        }
        if {[dict size $columns] != 6 || $strip_lo eq "" || $strip_hi eq ""} {
            spare_error "the cluster's twelve tiles are not placed"
        }
        set strip_y [expr {($strip_lo + $strip_hi) / 2}]
        foreach c [lsort -integer [dict keys $columns]] {
            lassign [dict get $columns $c] x0 x1
            lappend groups [list [expr {$x0 + ($x1 - $x0) / 4}] $strip_y clk]
            lappend groups [list [expr {$x0 + 3 * ($x1 - $x0) / 4}] $strip_y clk]
        }
        foreach {x0 x1} [list [$core xMin] $tiles_x0 $tiles_x1 [$core xMax]] {
            foreach part {1 3 5} {
                lappend groups [list [expr {($x0 + $x1) / 2}] \
                    [expr {[$core yMin] + $part * [$core dy] / 6}] clk]
            }
        }
        # The ring endpoint's registers sit in the strip at column 1
        lassign [dict get $columns 1] x0 x1
        lappend groups [list [expr {($x0 + $x1) / 2}] $strip_y ring_clk]
    }
    default {
        spare_error "SPARE_LAYOUT is '$::env(SPARE_LAYOUT)', not tile or cluster"
    }
}

set index 0
foreach entry $groups {
    lassign $entry cx cy clock
    spare_group $index $cx $cy $clock
    incr index
}
puts "Spare cells: [llength $groups] groups, [expr {18 * [llength $groups]}] cells"
