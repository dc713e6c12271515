/^pin\tcore_clk\tsink\t[^\t]*\tsg13g2_/d
