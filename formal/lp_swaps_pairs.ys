# Release 1.4's swap counts under the names of their release 1.5 registers. Element t of the
# swaps array is bits 191-16t down to 176-16t, as it is in the 1.5 copy.
cd vtc_cluster
splitnets -driver w:u_controller.swaps
rename u_controller.swaps[191:176] u_controller.g_swaps[0].count_q
rename u_controller.swaps[175:160] u_controller.g_swaps[1].count_q
rename u_controller.swaps[159:144] u_controller.g_swaps[2].count_q
rename u_controller.swaps[143:128] u_controller.g_swaps[3].count_q
rename u_controller.swaps[127:112] u_controller.g_swaps[4].count_q
rename u_controller.swaps[111:96] u_controller.g_swaps[5].count_q
rename u_controller.swaps[95:80] u_controller.g_swaps[6].count_q
rename u_controller.swaps[79:64] u_controller.g_swaps[7].count_q
rename u_controller.swaps[63:48] u_controller.g_swaps[8].count_q
rename u_controller.swaps[47:32] u_controller.g_swaps[9].count_q
rename u_controller.swaps[31:16] u_controller.g_swaps[10].count_q
rename u_controller.swaps[15:0] u_controller.g_swaps[11].count_q
cd ..
