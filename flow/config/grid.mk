# TopMetal1 straps alternate between the supplies every half pitch. A rail
# stack sits at each crossing, so the pitch sets the length of rail that
# each stack feeds.
export GRID_RAIL_WIDTH = 0.44
export GRID_STRAP_WIDTH = 4.0
export GRID_STRAP_PITCH = 40.0

# Metal5 stripes may be 0.58 um wide beside the reserved tracks. The grid
# generator drops a stripe that meets the reserved spacing exactly, so the
# stripes keep 10 nm in hand.
export GRID_STRIPE_WIDTH = 0.56
export GRID_STRIPE_PITCH = 15.12
export GRID_MACRO_STRIPE_PITCH = 7.56

# The chip's TopMetal2 straps are taken as horizontal, IR_SOURCE_PITCH
# apart and alternating between VDD and VSS, with the first, on VDD, at
# IR_SOURCE_OFFSET from the block origin. The block is fed where they cross
# TopMetal1 straps of their own supply, in sign-off's feed points and in the
# static drop estimate at the slow corner.
export IR_SUPPLY_VOLTS = 1.08
export IR_SOURCE_PITCH = 100
export IR_SOURCE_OFFSET = 100
