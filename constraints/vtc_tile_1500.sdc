# vtc_tile constraints of the 1.50 GHz grade (release 1.2), for synthesis
# and layout (ps, fF)
#
# The 1.41 GHz constraints stay as they are; this file holds the grade's own
# budgets, derived in the specification, section "Release 1.2: the 1.50 GHz
# grade".

source /opt/signoff/sdc.tcl

# Core clock, 1.50 GHz
create_clock -name clk -period 666 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean arrival of the clock at the tile's registers.
set outside [at_mean_arrival clk]

# Stream links
#
# A hop has 645 ps (666 less 21 of uncertainty) from the east register of
# one tile to the west input register of the next, and 92 ps stay for the
# 10 um channel and the skew between the two tiles. The release 1.1 tile's
# worst hop paths took 203 ps from the east register to the pin and 259 ps
# from the west pin to the register, setup included; the 91 ps left over are
# shared equally, so the sender gets 248 ps and the receiver 305 ps:
#   e_ output delay = 92 + 305 = 397
#   w_ input delay  = 248 + 92 = 340
# The hop's hold is met inside the receiver, as at 1.41 GHz.
set west_inputs [get_ports {w_valid[*] w_last[*] w_data[*] e_credit[*]}]
set east_outputs [get_ports {e_valid[*] e_last[*] e_data[*] w_credit[*]}]
set_input_delay {*}$outside -max 340 $west_inputs
set_input_delay {*}$outside -min -30 $west_inputs
set_output_delay {*}$outside -max 397 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Control edge
#
# cfg_, ctl_ and rst_n come from a register stage in the cluster strip and
# their outputs go to one, about 20 um away. The edge has 645 ps: the strip
# side takes 308, the wire across the strip 28, and the tile 309. The wire is
# counted once, on the outside of the tile's budget: 308 + 28 = 336.
set control_inputs [get_ports {cfg_sel cfg_wr cfg_addr[*] cfg_wdata[*] ctl_run ctl_stop rst_n}]
set control_outputs [get_ports {cfg_rvalid cfg_rdata[*] ctl_stopped ctl_swap ctl_error}]
set_input_delay {*}$outside -max 336 $control_inputs
set_input_delay {*}$outside -min -30 $control_inputs
set_output_delay {*}$outside -max 336 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Scan
#
# scan_en is left free here, so that layout repairs the shift paths and
# buffers the enable at this clock; the mode files hold it by case analysis.
# It comes from the strip like the control inputs. The chains run tile to
# tile like the streams and take the hop budgets.
set_input_delay {*}$outside -max 336 [get_ports scan_en]
set_input_delay {*}$outside -min -30 [get_ports scan_en]
set_input_delay {*}$outside -max 340 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -30 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 397 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
