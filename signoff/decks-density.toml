# DENSITY VARIANT
# The block carries its own fill in the merged GDS, on Activ to TopMetal1.
# This variant runs the kit's density rules on that GDS:
#   signoff run signoff/pce.toml -D decks=-density --only drc --out build/signoff/pce-density
# make signoff runs it, and fails on any rule that signoff/pending does not
# list for pce-density.
[decks]
density = true
