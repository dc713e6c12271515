/^ *- spare_c12_inv /d
