s/^\( *- spare_c05_tied0 ( spare_c05_tie0 L_LO )\)/\1 ( spare_c05_nor2 Y )/
