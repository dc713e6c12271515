/^u_ts0\.u_mem\/A_CLK\t/p
