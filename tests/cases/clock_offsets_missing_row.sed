/^u_sv0\.u_mem\/B_CLK\t/d
