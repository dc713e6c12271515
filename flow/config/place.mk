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

# Spare cells for metal-only changes. Every point of the core where a
# standard cell can stand lies within SPARE_REACH um of a cluster centre,
# less SPARE_ALLOWANCE for the cluster's own width and legalization. Large
# free rectangles get rows of centres, and slivers are covered from a
# lattice of candidate centres SPARE_CENTRE_CLEARANCE um clear of the halos.
export SPARE_REACH = 150
export SPARE_ALLOWANCE = 20
export SPARE_REGION_SIZE = 100
export SPARE_SAMPLE_STEP = 10
export SPARE_CANDIDATE_STEP = 20
export SPARE_CENTRE_CLEARANCE = 12
# One cell of each kind a cluster, as kind:master. The kind names the
# instance, spare_<cluster>_<kind>.
export SPARE_CELLS = nand2:sg13g2_nand2_1 nor2:sg13g2_nor2_1 inv:sg13g2_inv_1 mux2:sg13g2_mux2_1 \
  xor2:sg13g2_xor2_1 a21o:sg13g2_a21o_1 buf4:sg13g2_buf_4 flop:sg13g2_sdfrbpq_1
export SPARE_ROWS = 3
export SPARE_CLOCK_PORT = core_clk
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
