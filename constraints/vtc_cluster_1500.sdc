# vtc_cluster constraints of the 1.50 GHz grade (release 1.2), functional mode unless
# cluster_mode is set (ps, fF)
#
# The 1.41 GHz constraints stay as they are; the grade changes only the period of clk, which the
# crossing, reset and scan bounds follow. The stream ports keep the frame fabric's 320 ps, which
# leaves 325 ps from the pin to the port register.

if {![info exists cluster_mode]} {
    set cluster_mode func
}

# Clocks
if {$cluster_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period 666
}
set ring_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Mode
# scan_en is 0 in functional mode and 1 in shift mode, so each mode times only its own flop inputs
if {$cluster_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {sin_credit* sout_valid* sout_last* sout_data* scan_out*}]
set_load 10 [get_ports {ring_out_valid ring_out_data*}]

# Port budgets count from the mean clock arrival at the top's own registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# West stream inputs and east stream outputs
set stream_inputs [get_ports {sin_valid* sin_last* sin_data* sout_credit*}]
set stream_outputs [get_ports {sin_credit* sout_valid* sout_last* sout_data*}]
set_input_delay {*}$core_clock -max 320 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 320 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# Ring
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_cluster_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan chains
# Chains 0 to 8 shift on clk and chain 9 on ring_clk, with a fifth of the period on each
# side of the macro in both modes.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 9} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set scan_budget [expr {0.2 * $clk_period}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set ring_scan_budget [expr {0.2 * $ring_period}]
set_input_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_in[9]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_out[9]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[9]}]

# Asynchronous resets
# rst_n and ring_rst_n have no phase to either clock and enter two-stage synchronizers. Each
# gets a zero delay on the clock of its synchronizer only so that its path is timed at all. The
# path to the first stage is held to one period of that clock, and its hold check is cut.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring handshake
# The ring endpoint and the controller's core side exchange toggles through two-stage
# synchronizers and sample the held request or response only after the toggle is seen. Each
# path between the clocks is held to one period of the capturing clock, so that the held data
# settles before the synchronized toggle can select it, and the hold check is cut because the
# clocks have no phase relation.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
