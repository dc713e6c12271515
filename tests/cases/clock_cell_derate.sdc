source constraints/func.sdc

# A late derate on cell delays alone.
set_timing_derate -late -cell_delay 1.10
