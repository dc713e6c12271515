s/"period_core_clk_ns": *[0-9][0-9.]*/"period_core_clk_ns": 20.0/
