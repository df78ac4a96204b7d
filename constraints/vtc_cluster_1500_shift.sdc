# vtc_cluster constraints of the 1.50 GHz grade, scan shift mode (ps, fF)

set cluster_mode shift
source [file join [file dirname [info script]] vtc_cluster_1500.sdc]
