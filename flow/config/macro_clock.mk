# MACRO CLOCK OFFSETS
# Inputs of flow/macro_offsets.py, which derives how early each SRAM clock
# pin must arrive before its capture registers. Slews and loads were read
# on release 2.0's routed layout (run release-10) at the slow corner, on
# sign-off's max-RC extraction, over the ports whose every read bit goes
# straight to a register beside the macro (u_sv0 to u_sv3 port A, u_ts0,
# u_ts2).

# The layout is built at the 125 MHz grade, and the 100 MHz grade gets
# 2 ns more on the same offsets.
export MACRO_CLOCK_PERIOD = 8
# core_clk setup uncertainty of constraints/func.sdc.
export MACRO_CLOCK_UNCERTAINTY = 0.30
# OCV of the constraints (-early 0.95, -late 1.05), applied to the whole of
# both clock paths with no credit for the part that they share.
export MACRO_CLOCK_DERATE = 0.05
# Insertion of the capture registers at nominal delay, the largest of the
# ports' means on the 8 ns layout (trial t5 of runs/grade-125-trial.rst:
# 1.93 to 2.04 ns; release-10's 10 ns layout had 1.79 to 1.84 ns).
export MACRO_REGISTER_INSERTION = 2.04
# Setup kept in hand for the metal fill, which sign-off does not extract,
# and for the difference between extractions.
export MACRO_CLOCK_MARGIN = 0.05
# Design offsets are rounded up to this step.
export MACRO_OFFSET_STEP = 0.01

# SRAM READ
# Clock slew at the SRAM clock pins: 0.058 to 0.112 ns over all 14 in
# release-10. Clock-to-output grows with it.
export MACRO_CLOCK_SLEW = 0.12
# Read data load: up to 0.0266 pF on a direct capture net (u_ts2), 0.010
# to 0.014 pF on average per port.
export MACRO_READ_LOAD = 0.027
# Wire delay from a read-data pin to the register: at most 2.4 ps on the
# direct capture nets, with room for a route round the halo.
export MACRO_READ_WIRE = 0.01

# CAPTURE REGISTER
# Every register is a scan flop after the swap.
export MACRO_CAPTURE_INPUT = sg13g2_sdfrbpq_1/D
# Data slew at D: up to 0.095 ns on the direct capture nets.
export MACRO_CAPTURE_DATA_SLEW = 0.10
# Clock slew at the capture registers: 0.048 to 0.086 ns. The smallest is
# taken because setup rises as the clock slew falls.
export MACRO_CAPTURE_CLOCK_SLEW = 0.05
