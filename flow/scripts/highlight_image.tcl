# Picture of a routed layout with some cells highlighted, by name pattern
#
# The GUI stays open after an error, so the whole script runs under catch
# and always exits.

if {[catch {

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_IN)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false

set block [ord::get_db_block]

# Names from a file as well, one a line
set patterns $::env(HIGHLIGHT)
if {[info exists ::env(HIGHLIGHT_FILE)]} {
    set file [open $::env(HIGHLIGHT_FILE)]
    foreach line [split [read $file] "\n"] {
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line ne ""} {
            lappend patterns $line
        }
    }
    close $file
}

# At a cluster's width a standard cell is under a pixel and is not drawn, so
# the top's own cells can be shown in a colour of their own
if {[info exists ::env(HIGHLIGHT_OWN_CELLS)]} {
    set own 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set named 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set named 1
                break
            }
        }
        if {$named} {
            continue
        }
        gui::highlight_inst [$inst getName] $::env(HIGHLIGHT_OWN_CELLS)
        incr own
    }
    puts "drew $own cells of the top"
}

set added {}
foreach inst [$block getInsts] {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend added $inst
            break
        }
    }
}
if {[llength $added] == 0} {
    error "no cell matching $patterns in $::env(DEF_IN)"
}
foreach inst $added {
    gui::highlight_inst [$inst getName] 0
}
puts "highlighted [llength $added] cells"

set die [$block getDieArea]
set um [expr {double([$block getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $um - 1}] [expr {[$die yMin] / $um - 1}] \
    [expr {[$die xMax] / $um + 1}] [expr {[$die yMax] / $um + 1}]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_OUT)
} message]} {
    puts stderr "layout image: $message"
    exit 1
}
exit
