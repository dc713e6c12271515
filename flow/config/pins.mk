export PIN_LAYER_EAST_WEST = Metal3
export PIN_LAYER_SOUTH = Metal2
export PIN_WEST = ing_* core_clk
export PIN_EAST_BAND_A = dreq_*
export PIN_EAST_BAND_B = res_*
export PIN_SOUTH = apb_* pclk presetn core_rst_n scan_* test_mode
# The core clock pin is on the layer of the trunk that leaves it.
export PIN_LAYER_CORE_CLOCK = Metal5
# The pins keep the places of the published pin order, whatever the
# floorplan's bands, so that the interface stays as it was released.
export PIN_PLACES = interface/pin_order.csv
