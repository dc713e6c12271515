/^  PIN res_valid$/,/^  END res_valid$/s/RECT  \([^ ]*\) [^ ]* \([^ ]*\) [^ ]* ;/RECT  \1 745.4 \2 745.6 ;/
