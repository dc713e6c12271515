/^ *- spare_c10_/d
/^ *- spare_c11_/d
