/^u_ts2\.u_mem\/A_CLK\t/s/\t[0-9.]*$/\t0.50/
