/^    - ing_valid /,/;$/s/FIXED ( \([0-9-]*\) [0-9-]* )/FIXED ( \1 1000 )/
