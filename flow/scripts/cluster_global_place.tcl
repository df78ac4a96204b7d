# After global placement: port registers to their pins, then the top's scan chains

source [file join $::env(CLUSTER_SCRIPTS) cluster_port_registers.tcl]
source [file join $::env(CLUSTER_SCRIPTS) cluster_scan_stitch.tcl]
