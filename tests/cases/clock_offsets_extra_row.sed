$a u_ts9.u_mem/A_CLK\tRM_IHPSG13_1P_1024x64_c2_bm_bist\tA\t7.386\t0.359\t0.64
