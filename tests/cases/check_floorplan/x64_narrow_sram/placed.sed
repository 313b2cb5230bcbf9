# a 256x32 in place of the east column's quad 2
/ u_pair5\.u_sram\.u_sram /s/ RM_IHPSG13_1P_256x64_c2_bm_bist / RM_IHPSG13_1P_256x32_c2_bm_bist /
