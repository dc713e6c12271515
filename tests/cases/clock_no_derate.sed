/^note\tlate_derate\t/d
