# Rows list the SRAM wrapper instances from west to east. Each band holds the
# logic of the units named for it and of the wrappers whose pins face it.
export ROW_N = u_sv3 u_ts0 u_ts1
export ROW_M = u_cfg u_ts2 u_ts3
export ROW_S = u_sv0 u_sv1 u_sv2
export BAND_A_UNITS = u_ingress u_matcher u_tstore
export BAND_UTILIZATION = 0.50
export ASPECT_RATIO = 1.5
export HALO_PIN_EDGE = 40
export HALO_OTHER_EDGE = 10
export CORE_MARGIN_X = 9.6
export CORE_MARGIN_Y = 11.34

# Band cell areas in um2, A then B, from which the outline, the macro
# places and the pins were fixed. They are those of release 1.2's scan
# netlist, whose derivation gives the outline frozen at RTL freeze, so
# that a later netlist keeps that floorplan and its interface.
export FROZEN_BAND_AREAS = 166910 395539

# The 8 ns netlist fills band B to 0.503 of the frozen split, so the bands
# share the frozen height as their own areas ask and the middle row moves
# north by a row (runs/release-11.rst).
export BAND_SPLIT = netlist

# One Metal5 track in three is kept free for the chip's buses. The reserved
# tracks lie at this offset from the block origin, so that the cell rails
# fall midway between two of them, and the integration notes publish it.
export M5_RESERVED_OFFSET = 0.63
