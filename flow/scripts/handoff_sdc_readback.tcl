# Chip constraints of the cluster, read back on a shell that holds one instance of it

set sdc_name [file tail $::env(CHIP_SDC)]

proc fail {message} {
    puts "FAIL $::sdc_name: $message"
    exit 1
}

# Netlist, parasitics and shell
# A chip SDC is sourced inside the chip's own constraints and reaches the macro through
# cluster_cells, so we read it at that level: the shell holds the hand-off netlist of
# vtc_cluster as the hierarchical instance u_cluster, with its parasitics and the tile's
# Liberty. The netlist rather than the timing view is used so that the macro's own registers
# show up as endpoints.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST_IN)
read_verilog $::env(SHELL_IN)
link_design $::env(SHELL_TOP)
set instance $::env(INSTANCE)
if {[llength [get_cells -quiet $instance]] != 1} {
    fail "the shell has no instance $instance"
}
read_spef -path $instance $::env(SPEF_IN)

# Budget lines and periods
# The budgets follow the heading as comments indented by three spaces. The shell's ports stand
# for the chip's logic around the macro, so the budgets are set on them, and a port that no
# budget names is left without a delay. The periods that the file states must be those of the
# release.
set budgets {}
set stated {}
set handle [open $::env(CHIP_SDC)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^#   (.*)$} $line -> text]} {
        lappend budgets $text
    } elseif {[regexp {^set vtc_cluster_(clk|ring)_period (\S+)$} $line -> clock value]} {
        dict set stated $clock $value
    }
}
close $handle
foreach {clock expected} [list clk $::env(CLK_PERIOD) ring $::env(RING_PERIOD)] {
    if {![dict exists $stated $clock]} {
        fail "no vtc_cluster_${clock}_period"
    }
    if {[dict get $stated $clock] != $expected} {
        fail "vtc_cluster_${clock}_period is [dict get $stated $clock], not $expected"
    }
}
set budget_commands [llength [lsearch -all -regexp $budgets {^set_}]]
if {$budget_commands == 0} {
    fail "no budget lines"
}

# Stand-in for the chip's constraints
# The budgets name the chip's clocks by the block's variables, and count from the mean arrival
# at the macro's own registers, which at_mean_arrival finds once the clocks are propagated.
set stand_in [open $::env(STAND_IN_OUT) w]
puts $stand_in "# Chip stand-in for $::env(CHIP_SDC), written by flow/scripts/handoff_sdc_readback.tcl"
puts $stand_in "create_clock -name clk -period $::env(CLK_PERIOD) \[get_ports clk\]"
puts $stand_in "create_clock -name ring_clk -period $::env(RING_PERIOD) \[get_ports ring_clk\]"
puts $stand_in "set_propagated_clock \[all_clocks\]"
puts $stand_in "set cluster_cells {$instance}"
puts $stand_in "source $::env(CHIP_SDC)"
puts $stand_in ""
puts $stand_in "# Budgets of the macro's ports, set on the shell's ports"
puts $stand_in "source /opt/signoff/sdc.tcl"
puts $stand_in "set clk_period $::env(CLK_PERIOD)"
puts $stand_in "set ring_period $::env(RING_PERIOD)"
puts $stand_in "set core_clock \[at_mean_arrival clk\]"
puts $stand_in "set ring_clock \[at_mean_arrival ring_clk\]"
foreach text $budgets {
    puts $stand_in $text
}
close $stand_in

# Read the constraints
# The timer only warns where a name matches nothing or a command is dropped, so a warning
# printed while the constraints are read fails the chip SDC. Two are not about constraints and
# pass. They come from the first timing update, which at_mean_arrival starts: STA-3192 counts
# the shell's port nets, whose SPEF nodes are ports of the cluster and not drivers, and STA-3792
# notes tile pins (w_last and w_valid of one link) that the tile's timing view cannot tie.
set ::clock_tree_built 1
set messages_file $::env(STAND_IN_OUT).messages
log_begin $messages_file
set failed [catch {read_sdc $::env(STAND_IN_OUT)} error]
log_end
if {$failed} {
    fail "reading it stopped: $error"
}
foreach name {core_clock ring_clock} {
    set words [set ::$name]
    if {[llength $words] == 4} {
        set words [lreplace $words 3 3 [get_full_name [lindex $words 3]]]
    }
    puts "$name: $words"
}
set handle [open $messages_file]
set messages [split [string trim [read $handle]] "\n"]
close $handle
foreach message $messages {
    if {[regexp {STA-(3192|3792)\]} $message]} {
        continue
    }
    if {[regexp -nocase {warning|error} $message]} {
        fail $message
    }
}

# Ports and endpoints left without constraints
# check_setup counts scan_en as an input without a delay, because the chip SDC holds it at the
# macro's pin and not at the port. Such an input passes when every leaf pin that it drives is
# held by case analysis. The shell gives each macro pin the name of its port.
set checks_file $::env(STAND_IN_OUT).checks
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints \
    -multiple_clock -loops -generated_clocks > $checks_file
set handle [open $checks_file]
set report [split [read $handle] "\n"]
close $handle
puts [join $report "\n"]

set problems {}
set failures {}
foreach line $report {
    if {[regexp {^\S} $line]} {
        set heading [string trim $line]
        dict set problems $heading {}
    } elseif {[string trim $line] ne "" && [info exists heading]} {
        dict lappend problems $heading [string trim $line]
    }
}
dict for {heading objects} $problems {
    if {[string match -nocase {*missing set_input_delay*} $heading]} {
        set objects [lmap name $objects {
            set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/$name] -filter "is_hierarchical == 0"]
            set held [lmap pin $loads {expr {[sta::pin_sim_logic_value $pin] in {0 1} ? $pin : [continue]}}]
            expr {[llength $loads] > 0 && [llength $held] == [llength $loads] ? [continue] : $name}
        }]
        if {![llength $objects]} {
            continue
        }
    }
    lappend failures "$heading [lrange $objects 0 4]"
}
if {[llength $failures]} {
    fail [join $failures "; "]
}

# Resets and crossings inside the macro
# The netlist shows the ring handshake between clk and ring_clk, which the timing views hide.
# Every path of a reset to its synchronizer and every path between the clocks must carry a
# bound of the chip SDC and meet it, and none may keep a hold check. Without the bounds the
# crossings are timed as if the clocks were related.
proc check_bounded {name selection} {
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "$name: no path"
    }
    set report_file $::env(STAND_IN_OUT).[string map {" " _} $name]
    report_checks {*}$selection -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -format full -digits 1 > $report_file
    set handle [open $report_file]
    set report [read $handle]
    close $handle
    set bounded [regexp -all -line {^\s*[-0-9.]+\s+[-0-9.]+\s+max_delay$} $report]
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set holds [find_timing_paths {*}$selection -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    puts [format "%s: %d paths, %d under a bound, worst setup slack %.1f ps (%s), %d hold checks" \
        $name [llength $paths] $bounded $slack $endpoint [llength $holds]]
    if {$bounded != [llength $paths]} {
        lappend ::bound_failures "$name: [expr {[llength $paths] - $bounded}] of [llength $paths] paths without\
            a bound, worst setup slack [format %.1f $slack] ps at $endpoint"
    } elseif {$slack < 0} {
        lappend ::bound_failures "$name: setup slack [format %.1f $slack] ps at $endpoint"
    }
    if {[llength $holds]} {
        lappend ::bound_failures "$name: [llength $holds] hold checks left,\
            worst [format %.1f [get_property [lindex $holds 0] slack]] ps"
    }
    return [llength $paths]
}

set bound_failures {}
set bounded_paths 0
foreach port $::env(RESET_PORTS) {
    incr bounded_paths [check_bounded "reset $port" [list -through [get_pins $instance/$port]]]
}
foreach {from to} {ring_clk clk clk ring_clk} {
    incr bounded_paths [check_bounded "crossing $from to $to" [list -from [get_clocks $from] -to [get_clocks $to]]]
}
if {[llength $bound_failures]} {
    fail [join $bound_failures "; "]
}

puts "PASS $sdc_name: [llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs held by\
    $budget_commands budget commands or case analysis, [sta::endpoint_count] endpoints constrained,\
    $bounded_paths reset and crossing paths bounded, clk period $::env(CLK_PERIOD) ps, every name matched"
