# vtc_tile functional mode of the 1.50 GHz grade (ps, fF)

source [file join [file dirname [info script]] vtc_tile_1500.sdc]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
