# Abstract and timing view of the routed cluster at one corner

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF_IN)

# Each corner is written in a session of its own, from an SDC without set_driving_cell, so that
# no corner takes another's clock-to-output and no arc carries the driver of the clock port.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]

# Insertion delay
set out [open $::env(INSERTION_OUT) w]
foreach clock {clk ring_clk} {
    puts $out [format "%s %s %.1f" $::env(VIEW_CORNER) $clock [mean_clock_arrival $clock]]
}
close $out

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vtc_cluster_$::env(VIEW_CORNER) $::env(LIB_OUT)

if {[info exists ::env(LEF_OUT)]} {
    # Supply pins on the mesh
    # The grid's own supply pins are short stubs at the die edge. The chip joins the macro at the
    # M9 straps under its bumps and may land on the M8 straps, so every strap of both layers
    # becomes a pin shape of its net in this session. Nothing is saved back to the database.
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set bterm [$block findBTerm $name]
        if {$net eq "NULL" || $bterm eq "NULL"} {
            error "no supply net or pin $name"
        }
        foreach layer {M8 M9} {
            set bpin [odb::dbBPin_create $bterm]
            set straps 0
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                        continue
                    }
                    odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    incr straps
                }
            }
            $bpin setPlacementStatus FIRM
            puts "supply pin $name: $straps straps on $layer"
            if {$straps == 0} {
                error "no $layer straps on $name"
            }
        }
    }

    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
