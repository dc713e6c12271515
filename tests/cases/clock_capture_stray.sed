$a capture\tcore_clk\tu_ts9.u_mem/A_CLK\tu_tstore.s5_t1[0]$_DFF_P_/CLK
