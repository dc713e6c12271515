# The padding list comes from the manufacturability rules.
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Ports under case analysis in every mode. The port buffer command skips
# them, so they get their buffers one by one.
export PORT_BUFFER_CELL = sg13g2_buf_2
export CONSTANT_PORTS = $(SCAN_ENABLE_PORT) test_mode

# Width and depth of the blockage at the top of the west channel, beside
# the pin edge of the middle row's west SRAM.
export CHANNEL_CORNER_KEEPOUT = 40

# Largest run of neighbouring SRAM pins on one tie cell, and its width in
# um. A tie output is a constant, so its fanout and wire time nothing.
export SRAM_TIE_PINS = 16
export SRAM_TIE_SPAN = 60
export SRAM_TIE_LOW_CELL = sg13g2_tielo
export SRAM_TIE_HIGH_CELL = sg13g2_tiehi
# Other tied pins, mostly the reset pins of flops without a reset, go in
# groups of up to this many pins inside squares of this side, in um.
export LOGIC_TIE_PINS = 16
export LOGIC_TIE_SPAN = 40
