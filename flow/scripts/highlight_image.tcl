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
set added {}
foreach inst [$block getInsts] {
    foreach pattern $::env(HIGHLIGHT) {
        if {[string match $pattern [$inst getName]]} {
            lappend added $inst
            break
        }
    }
}
if {[llength $added] == 0} {
    error "no cell matching $::env(HIGHLIGHT) in $::env(DEF_IN)"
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
