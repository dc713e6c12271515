/^capture\tcore_clk\tu_ts0\.u_mem\/A_CLK\t/s/\t[^\t]*$/\t-/
