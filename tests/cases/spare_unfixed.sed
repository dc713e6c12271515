s/^\( *- spare_c07_flop [^ ]* + \)FIXED/\1PLACED/
