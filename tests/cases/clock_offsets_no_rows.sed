/_CLK\t/d
