/^set_output_delay .*res_valid res_data/d
