/^pin\tcore_clk\tsink\tu_ts0\.u_mem\/A_CLK\t/s/\t1\.304\t/\t1.100\t/
