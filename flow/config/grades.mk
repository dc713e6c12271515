# SPEED GRADES
# The one layout is signed off and handed off at two core_clk periods, in
# ns. A grade is named after its sign-off configuration (signoff/NAME.toml),
# whose functional mode sets CORE_PERIOD to the same value, and its reports
# go to build/signoff/NAME. The 100 MHz grade keeps the hand-off and
# estimate names of the earlier releases. The 125 MHz grade's files take
# the suffix below.
GRADES = pce pce-125

GRADE_PERIOD_pce = 10
GRADE_SUFFIX_pce =

GRADE_PERIOD_pce-125 = 8
GRADE_SUFFIX_pce-125 = _125
