# Abstracts and timing views of the hand-off, read back and linked in a shell each

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Every view of a macro must have the abstract's signal pins, bit for bit.
foreach macro $::env(MACROS) {
    set master [[ord::get_db] findMaster $macro]
    if {$master eq "NULL"} {
        fail "no abstract of $macro"
    }
    set abstract {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend abstract [$mterm getName]
        }
    }
    set abstract [lsort $abstract]
    set views [get_lib_cells -quiet */$macro]
    if {[llength $views] != 3} {
        fail "[llength $views] timing views of $macro, expected 3"
    }
    foreach view $views {
        # A bus is listed both whole and bit by bit; only the bits count.
        set names [lmap pin [get_lib_pins -of_objects $view] {get_property $pin name}]
        set pins {}
        foreach name $names {
            if {$name ni {VDD VSS} && [lsearch -glob $names "$name\\\[*"] < 0} {
                lappend pins $name
            }
        }
        set extra [lmap name $pins {expr {$name in $abstract ? [continue] : $name}}]
        set missing [lmap name $abstract {expr {$name in $pins ? [continue] : $name}}]
        if {[llength $extra] || [llength $missing]} {
            fail "[get_full_name $view]: pins not in the abstract {[lrange $extra 0 4]}, missing {[lrange $missing 0 4]}"
        }
    }
    puts [format "%s: %.3f x %.3f um, %d signal pins in the abstract and in %d timing views" $macro \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
        [llength $abstract] [llength $views]]
}

foreach {shell top} $::env(SHELLS) {
    read_verilog $shell
    link_design $top
    puts "$top: linked, [llength [get_cells *]] cell, [llength [get_ports *]] ports"
}
puts "VIEWS READ BACK"
