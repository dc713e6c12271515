# DECKS OF LEVEL PCE
# The block is signed off with the kit's decks for a plain block: the main
# and extra design rules and LVS, with nothing under [decks]. The kit's
# density rules hold a layout to chip-wide minimums, TopMetal2 among them,
# and the chip owns TopMetal2, so they are run in the density variant
# (signoff/decks-density.toml) on the same GDS.
