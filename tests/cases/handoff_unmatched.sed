s/set_false_path -hold -from \[get_ports core_rst_n\]/set_false_path -hold -from [get_ports core_reset_n]/
