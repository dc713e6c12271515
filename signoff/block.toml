# About 45,000 placed cells and nine SRAMs on a 4.6 mm2 die, flat, take
# several times the default tool time-outs.
patience = 4

# The flow reads the kit's own LEF views, whose via rules and TopMetal2
# spacing differ from the stock platform's copies.
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

# CORNERS
# Sign-off times the cells with the kit's installed Liberty views, the
# ones that synthesis, the layout flow and the hand-off models use.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# MODES
# Each grade's configuration names the modes, since the functional SDC
# takes core_clk's period from CORE_PERIOD.

# PORT BUDGETS
# The scan ports carry nothing in functional mode and keep 2.5 ns outside
# at both grades, a quarter of the 100 MHz grade's period. In shift mode the tester drives and strobes every
# port a quarter of the 40 ns shift period away from the shift edge.

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "dreq_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after the first global placement, so the chains exist only in the layout"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a scan chain that passes from one clock tree to the other gets a lockup latch (sg13g2_dllrq_1, reset tied high) to hold the shifted bit for half a cycle"

[[allow]]
what = "unread_input"
names = ["apb_enable", "apb_addr[0]", "apb_addr[1]"]
reason = "the slave starts a transfer on apb_sel, which the master holds until apb_ready, and the register map is word-addressed, so PENABLE and the two byte-address bits are not read"

[[allow]]
what = "unread_input"
names = ["ing_record[222]", "ing_record[223]"]
reason = "the two top bits of the ingress record are reserved and ignored"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through a two-stage synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q"]
reason = "APB request level of the four-phase handshake into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q", "u_regs.core_ready_q"]
reason = "acknowledge level of the handshake and the core-ready level back into the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.write_q", "u_apb.addr_q", "u_apb.wdata_q"]
reason = "held transfer, stable while the request is high, loaded on the core side through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_err_q", "u_regs.resp_rdata_q"]
reason = "held response, stable while the acknowledge is high, loaded on the APB side only when the synchronized acknowledge is seen"

# POWER
# The chip feeds the block through TopVia2 where its TopMetal2 straps cross
# the block's TopMetal1 straps. We take the chip's straps as horizontal, one
# of each supply every 200 um and 100 um apart, so every TopMetal1 strap is
# fed at each crossing with a chip strap of its own supply. The points stay
# provisional until the chip fixes its own straps.
# Generated: flow/feed_points.py writes the sources from the grid stage's
# TopMetal1 straps (make feed-points), and make feed-points-check fails
# where they differ.

[power]
sources.VDD = [
  ["TopMetal1", 19.6, 100.0], ["TopMetal1", 59.6, 100.0], ["TopMetal1", 99.6, 100.0], ["TopMetal1", 139.6, 100.0], ["TopMetal1", 179.6, 100.0],
  ["TopMetal1", 219.6, 100.0], ["TopMetal1", 259.6, 100.0], ["TopMetal1", 299.6, 100.0], ["TopMetal1", 339.6, 100.0], ["TopMetal1", 379.6, 100.0],
  ["TopMetal1", 419.6, 100.0], ["TopMetal1", 459.6, 100.0], ["TopMetal1", 499.6, 100.0], ["TopMetal1", 539.6, 100.0], ["TopMetal1", 579.6, 100.0],
  ["TopMetal1", 619.6, 100.0], ["TopMetal1", 659.6, 100.0], ["TopMetal1", 699.6, 100.0], ["TopMetal1", 739.6, 100.0], ["TopMetal1", 779.6, 100.0],
  ["TopMetal1", 819.6, 100.0], ["TopMetal1", 859.6, 100.0], ["TopMetal1", 899.6, 100.0], ["TopMetal1", 939.6, 100.0], ["TopMetal1", 979.6, 100.0],
  ["TopMetal1", 1019.6, 100.0], ["TopMetal1", 1059.6, 100.0], ["TopMetal1", 1099.6, 100.0], ["TopMetal1", 1139.6, 100.0], ["TopMetal1", 1179.6, 100.0],
  ["TopMetal1", 1219.6, 100.0], ["TopMetal1", 1259.6, 100.0], ["TopMetal1", 1299.6, 100.0], ["TopMetal1", 1339.6, 100.0], ["TopMetal1", 1379.6, 100.0],
  ["TopMetal1", 1419.6, 100.0], ["TopMetal1", 1459.6, 100.0], ["TopMetal1", 1499.6, 100.0], ["TopMetal1", 1539.6, 100.0], ["TopMetal1", 1579.6, 100.0],
  ["TopMetal1", 1619.6, 100.0], ["TopMetal1", 1659.6, 100.0], ["TopMetal1", 1699.6, 100.0], ["TopMetal1", 1739.6, 100.0], ["TopMetal1", 1779.6, 100.0],
  ["TopMetal1", 1819.6, 100.0], ["TopMetal1", 1859.6, 100.0], ["TopMetal1", 1899.6, 100.0], ["TopMetal1", 1939.6, 100.0], ["TopMetal1", 1979.6, 100.0],
  ["TopMetal1", 2019.6, 100.0], ["TopMetal1", 2059.6, 100.0], ["TopMetal1", 2099.6, 100.0], ["TopMetal1", 2139.6, 100.0], ["TopMetal1", 2179.6, 100.0],
  ["TopMetal1", 2219.6, 100.0], ["TopMetal1", 2259.6, 100.0], ["TopMetal1", 2299.6, 100.0], ["TopMetal1", 2339.6, 100.0], ["TopMetal1", 2379.6, 100.0],
  ["TopMetal1", 2419.6, 100.0], ["TopMetal1", 2459.6, 100.0], ["TopMetal1", 2499.6, 100.0], ["TopMetal1", 2539.6, 100.0], ["TopMetal1", 2579.6, 100.0],
  ["TopMetal1", 2619.6, 100.0], ["TopMetal1", 19.6, 300.0], ["TopMetal1", 59.6, 300.0], ["TopMetal1", 99.6, 300.0], ["TopMetal1", 139.6, 300.0],
  ["TopMetal1", 179.6, 300.0], ["TopMetal1", 219.6, 300.0], ["TopMetal1", 259.6, 300.0], ["TopMetal1", 299.6, 300.0], ["TopMetal1", 339.6, 300.0],
  ["TopMetal1", 379.6, 300.0], ["TopMetal1", 419.6, 300.0], ["TopMetal1", 459.6, 300.0], ["TopMetal1", 499.6, 300.0], ["TopMetal1", 539.6, 300.0],
  ["TopMetal1", 579.6, 300.0], ["TopMetal1", 619.6, 300.0], ["TopMetal1", 659.6, 300.0], ["TopMetal1", 699.6, 300.0], ["TopMetal1", 739.6, 300.0],
  ["TopMetal1", 779.6, 300.0], ["TopMetal1", 819.6, 300.0], ["TopMetal1", 859.6, 300.0], ["TopMetal1", 899.6, 300.0], ["TopMetal1", 939.6, 300.0],
  ["TopMetal1", 979.6, 300.0], ["TopMetal1", 1019.6, 300.0], ["TopMetal1", 1059.6, 300.0], ["TopMetal1", 1099.6, 300.0], ["TopMetal1", 1139.6, 300.0],
  ["TopMetal1", 1179.6, 300.0], ["TopMetal1", 1219.6, 300.0], ["TopMetal1", 1259.6, 300.0], ["TopMetal1", 1299.6, 300.0], ["TopMetal1", 1339.6, 300.0],
  ["TopMetal1", 1379.6, 300.0], ["TopMetal1", 1419.6, 300.0], ["TopMetal1", 1459.6, 300.0], ["TopMetal1", 1499.6, 300.0], ["TopMetal1", 1539.6, 300.0],
  ["TopMetal1", 1579.6, 300.0], ["TopMetal1", 1619.6, 300.0], ["TopMetal1", 1659.6, 300.0], ["TopMetal1", 1699.6, 300.0], ["TopMetal1", 1739.6, 300.0],
  ["TopMetal1", 1779.6, 300.0], ["TopMetal1", 1819.6, 300.0], ["TopMetal1", 1859.6, 300.0], ["TopMetal1", 1899.6, 300.0], ["TopMetal1", 1939.6, 300.0],
  ["TopMetal1", 1979.6, 300.0], ["TopMetal1", 2019.6, 300.0], ["TopMetal1", 2059.6, 300.0], ["TopMetal1", 2099.6, 300.0], ["TopMetal1", 2139.6, 300.0],
  ["TopMetal1", 2179.6, 300.0], ["TopMetal1", 2219.6, 300.0], ["TopMetal1", 2259.6, 300.0], ["TopMetal1", 2299.6, 300.0], ["TopMetal1", 2339.6, 300.0],
  ["TopMetal1", 2379.6, 300.0], ["TopMetal1", 2419.6, 300.0], ["TopMetal1", 2459.6, 300.0], ["TopMetal1", 2499.6, 300.0], ["TopMetal1", 2539.6, 300.0],
  ["TopMetal1", 2579.6, 300.0], ["TopMetal1", 2619.6, 300.0], ["TopMetal1", 19.6, 500.0], ["TopMetal1", 59.6, 500.0], ["TopMetal1", 99.6, 500.0],
  ["TopMetal1", 139.6, 500.0], ["TopMetal1", 179.6, 500.0], ["TopMetal1", 219.6, 500.0], ["TopMetal1", 259.6, 500.0], ["TopMetal1", 299.6, 500.0],
  ["TopMetal1", 339.6, 500.0], ["TopMetal1", 379.6, 500.0], ["TopMetal1", 419.6, 500.0], ["TopMetal1", 459.6, 500.0], ["TopMetal1", 499.6, 500.0],
  ["TopMetal1", 539.6, 500.0], ["TopMetal1", 579.6, 500.0], ["TopMetal1", 619.6, 500.0], ["TopMetal1", 659.6, 500.0], ["TopMetal1", 699.6, 500.0],
  ["TopMetal1", 739.6, 500.0], ["TopMetal1", 779.6, 500.0], ["TopMetal1", 819.6, 500.0], ["TopMetal1", 859.6, 500.0], ["TopMetal1", 899.6, 500.0],
  ["TopMetal1", 939.6, 500.0], ["TopMetal1", 979.6, 500.0], ["TopMetal1", 1019.6, 500.0], ["TopMetal1", 1059.6, 500.0], ["TopMetal1", 1099.6, 500.0],
  ["TopMetal1", 1139.6, 500.0], ["TopMetal1", 1179.6, 500.0], ["TopMetal1", 1219.6, 500.0], ["TopMetal1", 1259.6, 500.0], ["TopMetal1", 1299.6, 500.0],
  ["TopMetal1", 1339.6, 500.0], ["TopMetal1", 1379.6, 500.0], ["TopMetal1", 1419.6, 500.0], ["TopMetal1", 1459.6, 500.0], ["TopMetal1", 1499.6, 500.0],
  ["TopMetal1", 1539.6, 500.0], ["TopMetal1", 1579.6, 500.0], ["TopMetal1", 1619.6, 500.0], ["TopMetal1", 1659.6, 500.0], ["TopMetal1", 1699.6, 500.0],
  ["TopMetal1", 1739.6, 500.0], ["TopMetal1", 1779.6, 500.0], ["TopMetal1", 1819.6, 500.0], ["TopMetal1", 1859.6, 500.0], ["TopMetal1", 1899.6, 500.0],
  ["TopMetal1", 1939.6, 500.0], ["TopMetal1", 1979.6, 500.0], ["TopMetal1", 2019.6, 500.0], ["TopMetal1", 2059.6, 500.0], ["TopMetal1", 2099.6, 500.0],
  ["TopMetal1", 2139.6, 500.0], ["TopMetal1", 2179.6, 500.0], ["TopMetal1", 2219.6, 500.0], ["TopMetal1", 2259.6, 500.0], ["TopMetal1", 2299.6, 500.0],
  ["TopMetal1", 2339.6, 500.0], ["TopMetal1", 2379.6, 500.0], ["TopMetal1", 2419.6, 500.0], ["TopMetal1", 2459.6, 500.0], ["TopMetal1", 2499.6, 500.0],
  ["TopMetal1", 2539.6, 500.0], ["TopMetal1", 2579.6, 500.0], ["TopMetal1", 2619.6, 500.0], ["TopMetal1", 19.6, 700.0], ["TopMetal1", 59.6, 700.0],
  ["TopMetal1", 99.6, 700.0], ["TopMetal1", 139.6, 700.0], ["TopMetal1", 179.6, 700.0], ["TopMetal1", 219.6, 700.0], ["TopMetal1", 259.6, 700.0],
  ["TopMetal1", 299.6, 700.0], ["TopMetal1", 339.6, 700.0], ["TopMetal1", 379.6, 700.0], ["TopMetal1", 419.6, 700.0], ["TopMetal1", 459.6, 700.0],
  ["TopMetal1", 499.6, 700.0], ["TopMetal1", 539.6, 700.0], ["TopMetal1", 579.6, 700.0], ["TopMetal1", 619.6, 700.0], ["TopMetal1", 659.6, 700.0],
  ["TopMetal1", 699.6, 700.0], ["TopMetal1", 739.6, 700.0], ["TopMetal1", 779.6, 700.0], ["TopMetal1", 819.6, 700.0], ["TopMetal1", 859.6, 700.0],
  ["TopMetal1", 899.6, 700.0], ["TopMetal1", 939.6, 700.0], ["TopMetal1", 979.6, 700.0], ["TopMetal1", 1019.6, 700.0], ["TopMetal1", 1059.6, 700.0],
  ["TopMetal1", 1099.6, 700.0], ["TopMetal1", 1139.6, 700.0], ["TopMetal1", 1179.6, 700.0], ["TopMetal1", 1219.6, 700.0], ["TopMetal1", 1259.6, 700.0],
  ["TopMetal1", 1299.6, 700.0], ["TopMetal1", 1339.6, 700.0], ["TopMetal1", 1379.6, 700.0], ["TopMetal1", 1419.6, 700.0], ["TopMetal1", 1459.6, 700.0],
  ["TopMetal1", 1499.6, 700.0], ["TopMetal1", 1539.6, 700.0], ["TopMetal1", 1579.6, 700.0], ["TopMetal1", 1619.6, 700.0], ["TopMetal1", 1659.6, 700.0],
  ["TopMetal1", 1699.6, 700.0], ["TopMetal1", 1739.6, 700.0], ["TopMetal1", 1779.6, 700.0], ["TopMetal1", 1819.6, 700.0], ["TopMetal1", 1859.6, 700.0],
  ["TopMetal1", 1899.6, 700.0], ["TopMetal1", 1939.6, 700.0], ["TopMetal1", 1979.6, 700.0], ["TopMetal1", 2019.6, 700.0], ["TopMetal1", 2059.6, 700.0],
  ["TopMetal1", 2099.6, 700.0], ["TopMetal1", 2139.6, 700.0], ["TopMetal1", 2179.6, 700.0], ["TopMetal1", 2219.6, 700.0], ["TopMetal1", 2259.6, 700.0],
  ["TopMetal1", 2299.6, 700.0], ["TopMetal1", 2339.6, 700.0], ["TopMetal1", 2379.6, 700.0], ["TopMetal1", 2419.6, 700.0], ["TopMetal1", 2459.6, 700.0],
  ["TopMetal1", 2499.6, 700.0], ["TopMetal1", 2539.6, 700.0], ["TopMetal1", 2579.6, 700.0], ["TopMetal1", 2619.6, 700.0], ["TopMetal1", 19.6, 900.0],
  ["TopMetal1", 59.6, 900.0], ["TopMetal1", 99.6, 900.0], ["TopMetal1", 139.6, 900.0], ["TopMetal1", 179.6, 900.0], ["TopMetal1", 219.6, 900.0],
  ["TopMetal1", 259.6, 900.0], ["TopMetal1", 299.6, 900.0], ["TopMetal1", 339.6, 900.0], ["TopMetal1", 379.6, 900.0], ["TopMetal1", 419.6, 900.0],
  ["TopMetal1", 459.6, 900.0], ["TopMetal1", 499.6, 900.0], ["TopMetal1", 539.6, 900.0], ["TopMetal1", 579.6, 900.0], ["TopMetal1", 619.6, 900.0],
  ["TopMetal1", 659.6, 900.0], ["TopMetal1", 699.6, 900.0], ["TopMetal1", 739.6, 900.0], ["TopMetal1", 779.6, 900.0], ["TopMetal1", 819.6, 900.0],
  ["TopMetal1", 859.6, 900.0], ["TopMetal1", 899.6, 900.0], ["TopMetal1", 939.6, 900.0], ["TopMetal1", 979.6, 900.0], ["TopMetal1", 1019.6, 900.0],
  ["TopMetal1", 1059.6, 900.0], ["TopMetal1", 1099.6, 900.0], ["TopMetal1", 1139.6, 900.0], ["TopMetal1", 1179.6, 900.0], ["TopMetal1", 1219.6, 900.0],
  ["TopMetal1", 1259.6, 900.0], ["TopMetal1", 1299.6, 900.0], ["TopMetal1", 1339.6, 900.0], ["TopMetal1", 1379.6, 900.0], ["TopMetal1", 1419.6, 900.0],
  ["TopMetal1", 1459.6, 900.0], ["TopMetal1", 1499.6, 900.0], ["TopMetal1", 1539.6, 900.0], ["TopMetal1", 1579.6, 900.0], ["TopMetal1", 1619.6, 900.0],
  ["TopMetal1", 1659.6, 900.0], ["TopMetal1", 1699.6, 900.0], ["TopMetal1", 1739.6, 900.0], ["TopMetal1", 1779.6, 900.0], ["TopMetal1", 1819.6, 900.0],
  ["TopMetal1", 1859.6, 900.0], ["TopMetal1", 1899.6, 900.0], ["TopMetal1", 1939.6, 900.0], ["TopMetal1", 1979.6, 900.0], ["TopMetal1", 2019.6, 900.0],
  ["TopMetal1", 2059.6, 900.0], ["TopMetal1", 2099.6, 900.0], ["TopMetal1", 2139.6, 900.0], ["TopMetal1", 2179.6, 900.0], ["TopMetal1", 2219.6, 900.0],
  ["TopMetal1", 2259.6, 900.0], ["TopMetal1", 2299.6, 900.0], ["TopMetal1", 2339.6, 900.0], ["TopMetal1", 2379.6, 900.0], ["TopMetal1", 2419.6, 900.0],
  ["TopMetal1", 2459.6, 900.0], ["TopMetal1", 2499.6, 900.0], ["TopMetal1", 2539.6, 900.0], ["TopMetal1", 2579.6, 900.0], ["TopMetal1", 2619.6, 900.0],
  ["TopMetal1", 19.6, 1100.0], ["TopMetal1", 59.6, 1100.0], ["TopMetal1", 99.6, 1100.0], ["TopMetal1", 139.6, 1100.0], ["TopMetal1", 179.6, 1100.0],
  ["TopMetal1", 219.6, 1100.0], ["TopMetal1", 259.6, 1100.0], ["TopMetal1", 299.6, 1100.0], ["TopMetal1", 339.6, 1100.0], ["TopMetal1", 379.6, 1100.0],
  ["TopMetal1", 419.6, 1100.0], ["TopMetal1", 459.6, 1100.0], ["TopMetal1", 499.6, 1100.0], ["TopMetal1", 539.6, 1100.0], ["TopMetal1", 579.6, 1100.0],
  ["TopMetal1", 619.6, 1100.0], ["TopMetal1", 659.6, 1100.0], ["TopMetal1", 699.6, 1100.0], ["TopMetal1", 739.6, 1100.0], ["TopMetal1", 779.6, 1100.0],
  ["TopMetal1", 819.6, 1100.0], ["TopMetal1", 859.6, 1100.0], ["TopMetal1", 899.6, 1100.0], ["TopMetal1", 939.6, 1100.0], ["TopMetal1", 979.6, 1100.0],
  ["TopMetal1", 1019.6, 1100.0], ["TopMetal1", 1059.6, 1100.0], ["TopMetal1", 1099.6, 1100.0], ["TopMetal1", 1139.6, 1100.0], ["TopMetal1", 1179.6, 1100.0],
  ["TopMetal1", 1219.6, 1100.0], ["TopMetal1", 1259.6, 1100.0], ["TopMetal1", 1299.6, 1100.0], ["TopMetal1", 1339.6, 1100.0], ["TopMetal1", 1379.6, 1100.0],
  ["TopMetal1", 1419.6, 1100.0], ["TopMetal1", 1459.6, 1100.0], ["TopMetal1", 1499.6, 1100.0], ["TopMetal1", 1539.6, 1100.0], ["TopMetal1", 1579.6, 1100.0],
  ["TopMetal1", 1619.6, 1100.0], ["TopMetal1", 1659.6, 1100.0], ["TopMetal1", 1699.6, 1100.0], ["TopMetal1", 1739.6, 1100.0], ["TopMetal1", 1779.6, 1100.0],
  ["TopMetal1", 1819.6, 1100.0], ["TopMetal1", 1859.6, 1100.0], ["TopMetal1", 1899.6, 1100.0], ["TopMetal1", 1939.6, 1100.0], ["TopMetal1", 1979.6, 1100.0],
  ["TopMetal1", 2019.6, 1100.0], ["TopMetal1", 2059.6, 1100.0], ["TopMetal1", 2099.6, 1100.0], ["TopMetal1", 2139.6, 1100.0], ["TopMetal1", 2179.6, 1100.0],
  ["TopMetal1", 2219.6, 1100.0], ["TopMetal1", 2259.6, 1100.0], ["TopMetal1", 2299.6, 1100.0], ["TopMetal1", 2339.6, 1100.0], ["TopMetal1", 2379.6, 1100.0],
  ["TopMetal1", 2419.6, 1100.0], ["TopMetal1", 2459.6, 1100.0], ["TopMetal1", 2499.6, 1100.0], ["TopMetal1", 2539.6, 1100.0], ["TopMetal1", 2579.6, 1100.0],
  ["TopMetal1", 2619.6, 1100.0], ["TopMetal1", 19.6, 1300.0], ["TopMetal1", 59.6, 1300.0], ["TopMetal1", 99.6, 1300.0], ["TopMetal1", 139.6, 1300.0],
  ["TopMetal1", 179.6, 1300.0], ["TopMetal1", 219.6, 1300.0], ["TopMetal1", 259.6, 1300.0], ["TopMetal1", 299.6, 1300.0], ["TopMetal1", 339.6, 1300.0],
  ["TopMetal1", 379.6, 1300.0], ["TopMetal1", 419.6, 1300.0], ["TopMetal1", 459.6, 1300.0], ["TopMetal1", 499.6, 1300.0], ["TopMetal1", 539.6, 1300.0],
  ["TopMetal1", 579.6, 1300.0], ["TopMetal1", 619.6, 1300.0], ["TopMetal1", 659.6, 1300.0], ["TopMetal1", 699.6, 1300.0], ["TopMetal1", 739.6, 1300.0],
  ["TopMetal1", 779.6, 1300.0], ["TopMetal1", 819.6, 1300.0], ["TopMetal1", 859.6, 1300.0], ["TopMetal1", 899.6, 1300.0], ["TopMetal1", 939.6, 1300.0],
  ["TopMetal1", 979.6, 1300.0], ["TopMetal1", 1019.6, 1300.0], ["TopMetal1", 1059.6, 1300.0], ["TopMetal1", 1099.6, 1300.0], ["TopMetal1", 1139.6, 1300.0],
  ["TopMetal1", 1179.6, 1300.0], ["TopMetal1", 1219.6, 1300.0], ["TopMetal1", 1259.6, 1300.0], ["TopMetal1", 1299.6, 1300.0], ["TopMetal1", 1339.6, 1300.0],
  ["TopMetal1", 1379.6, 1300.0], ["TopMetal1", 1419.6, 1300.0], ["TopMetal1", 1459.6, 1300.0], ["TopMetal1", 1499.6, 1300.0], ["TopMetal1", 1539.6, 1300.0],
  ["TopMetal1", 1579.6, 1300.0], ["TopMetal1", 1619.6, 1300.0], ["TopMetal1", 1659.6, 1300.0], ["TopMetal1", 1699.6, 1300.0], ["TopMetal1", 1739.6, 1300.0],
  ["TopMetal1", 1779.6, 1300.0], ["TopMetal1", 1819.6, 1300.0], ["TopMetal1", 1859.6, 1300.0], ["TopMetal1", 1899.6, 1300.0], ["TopMetal1", 1939.6, 1300.0],
  ["TopMetal1", 1979.6, 1300.0], ["TopMetal1", 2019.6, 1300.0], ["TopMetal1", 2059.6, 1300.0], ["TopMetal1", 2099.6, 1300.0], ["TopMetal1", 2139.6, 1300.0],
  ["TopMetal1", 2179.6, 1300.0], ["TopMetal1", 2219.6, 1300.0], ["TopMetal1", 2259.6, 1300.0], ["TopMetal1", 2299.6, 1300.0], ["TopMetal1", 2339.6, 1300.0],
  ["TopMetal1", 2379.6, 1300.0], ["TopMetal1", 2419.6, 1300.0], ["TopMetal1", 2459.6, 1300.0], ["TopMetal1", 2499.6, 1300.0], ["TopMetal1", 2539.6, 1300.0],
  ["TopMetal1", 2579.6, 1300.0], ["TopMetal1", 2619.6, 1300.0], ["TopMetal1", 19.6, 1500.0], ["TopMetal1", 59.6, 1500.0], ["TopMetal1", 99.6, 1500.0],
  ["TopMetal1", 139.6, 1500.0], ["TopMetal1", 179.6, 1500.0], ["TopMetal1", 219.6, 1500.0], ["TopMetal1", 259.6, 1500.0], ["TopMetal1", 299.6, 1500.0],
  ["TopMetal1", 339.6, 1500.0], ["TopMetal1", 379.6, 1500.0], ["TopMetal1", 419.6, 1500.0], ["TopMetal1", 459.6, 1500.0], ["TopMetal1", 499.6, 1500.0],
  ["TopMetal1", 539.6, 1500.0], ["TopMetal1", 579.6, 1500.0], ["TopMetal1", 619.6, 1500.0], ["TopMetal1", 659.6, 1500.0], ["TopMetal1", 699.6, 1500.0],
  ["TopMetal1", 739.6, 1500.0], ["TopMetal1", 779.6, 1500.0], ["TopMetal1", 819.6, 1500.0], ["TopMetal1", 859.6, 1500.0], ["TopMetal1", 899.6, 1500.0],
  ["TopMetal1", 939.6, 1500.0], ["TopMetal1", 979.6, 1500.0], ["TopMetal1", 1019.6, 1500.0], ["TopMetal1", 1059.6, 1500.0], ["TopMetal1", 1099.6, 1500.0],
  ["TopMetal1", 1139.6, 1500.0], ["TopMetal1", 1179.6, 1500.0], ["TopMetal1", 1219.6, 1500.0], ["TopMetal1", 1259.6, 1500.0], ["TopMetal1", 1299.6, 1500.0],
  ["TopMetal1", 1339.6, 1500.0], ["TopMetal1", 1379.6, 1500.0], ["TopMetal1", 1419.6, 1500.0], ["TopMetal1", 1459.6, 1500.0], ["TopMetal1", 1499.6, 1500.0],
  ["TopMetal1", 1539.6, 1500.0], ["TopMetal1", 1579.6, 1500.0], ["TopMetal1", 1619.6, 1500.0], ["TopMetal1", 1659.6, 1500.0], ["TopMetal1", 1699.6, 1500.0],
  ["TopMetal1", 1739.6, 1500.0], ["TopMetal1", 1779.6, 1500.0], ["TopMetal1", 1819.6, 1500.0], ["TopMetal1", 1859.6, 1500.0], ["TopMetal1", 1899.6, 1500.0],
  ["TopMetal1", 1939.6, 1500.0], ["TopMetal1", 1979.6, 1500.0], ["TopMetal1", 2019.6, 1500.0], ["TopMetal1", 2059.6, 1500.0], ["TopMetal1", 2099.6, 1500.0],
  ["TopMetal1", 2139.6, 1500.0], ["TopMetal1", 2179.6, 1500.0], ["TopMetal1", 2219.6, 1500.0], ["TopMetal1", 2259.6, 1500.0], ["TopMetal1", 2299.6, 1500.0],
  ["TopMetal1", 2339.6, 1500.0], ["TopMetal1", 2379.6, 1500.0], ["TopMetal1", 2419.6, 1500.0], ["TopMetal1", 2459.6, 1500.0], ["TopMetal1", 2499.6, 1500.0],
  ["TopMetal1", 2539.6, 1500.0], ["TopMetal1", 2579.6, 1500.0], ["TopMetal1", 2619.6, 1500.0], ["TopMetal1", 19.6, 1700.0], ["TopMetal1", 59.6, 1700.0],
  ["TopMetal1", 99.6, 1700.0], ["TopMetal1", 139.6, 1700.0], ["TopMetal1", 179.6, 1700.0], ["TopMetal1", 219.6, 1700.0], ["TopMetal1", 259.6, 1700.0],
  ["TopMetal1", 299.6, 1700.0], ["TopMetal1", 339.6, 1700.0], ["TopMetal1", 379.6, 1700.0], ["TopMetal1", 419.6, 1700.0], ["TopMetal1", 459.6, 1700.0],
  ["TopMetal1", 499.6, 1700.0], ["TopMetal1", 539.6, 1700.0], ["TopMetal1", 579.6, 1700.0], ["TopMetal1", 619.6, 1700.0], ["TopMetal1", 659.6, 1700.0],
  ["TopMetal1", 699.6, 1700.0], ["TopMetal1", 739.6, 1700.0], ["TopMetal1", 779.6, 1700.0], ["TopMetal1", 819.6, 1700.0], ["TopMetal1", 859.6, 1700.0],
  ["TopMetal1", 899.6, 1700.0], ["TopMetal1", 939.6, 1700.0], ["TopMetal1", 979.6, 1700.0], ["TopMetal1", 1019.6, 1700.0], ["TopMetal1", 1059.6, 1700.0],
  ["TopMetal1", 1099.6, 1700.0], ["TopMetal1", 1139.6, 1700.0], ["TopMetal1", 1179.6, 1700.0], ["TopMetal1", 1219.6, 1700.0], ["TopMetal1", 1259.6, 1700.0],
  ["TopMetal1", 1299.6, 1700.0], ["TopMetal1", 1339.6, 1700.0], ["TopMetal1", 1379.6, 1700.0], ["TopMetal1", 1419.6, 1700.0], ["TopMetal1", 1459.6, 1700.0],
  ["TopMetal1", 1499.6, 1700.0], ["TopMetal1", 1539.6, 1700.0], ["TopMetal1", 1579.6, 1700.0], ["TopMetal1", 1619.6, 1700.0], ["TopMetal1", 1659.6, 1700.0],
  ["TopMetal1", 1699.6, 1700.0], ["TopMetal1", 1739.6, 1700.0], ["TopMetal1", 1779.6, 1700.0], ["TopMetal1", 1819.6, 1700.0], ["TopMetal1", 1859.6, 1700.0],
  ["TopMetal1", 1899.6, 1700.0], ["TopMetal1", 1939.6, 1700.0], ["TopMetal1", 1979.6, 1700.0], ["TopMetal1", 2019.6, 1700.0], ["TopMetal1", 2059.6, 1700.0],
  ["TopMetal1", 2099.6, 1700.0], ["TopMetal1", 2139.6, 1700.0], ["TopMetal1", 2179.6, 1700.0], ["TopMetal1", 2219.6, 1700.0], ["TopMetal1", 2259.6, 1700.0],
  ["TopMetal1", 2299.6, 1700.0], ["TopMetal1", 2339.6, 1700.0], ["TopMetal1", 2379.6, 1700.0], ["TopMetal1", 2419.6, 1700.0], ["TopMetal1", 2459.6, 1700.0],
  ["TopMetal1", 2499.6, 1700.0], ["TopMetal1", 2539.6, 1700.0], ["TopMetal1", 2579.6, 1700.0], ["TopMetal1", 2619.6, 1700.0],
]
sources.VSS = [
  ["TopMetal1", 39.6, 200.0], ["TopMetal1", 79.6, 200.0], ["TopMetal1", 119.6, 200.0], ["TopMetal1", 159.6, 200.0], ["TopMetal1", 199.6, 200.0],
  ["TopMetal1", 239.6, 200.0], ["TopMetal1", 279.6, 200.0], ["TopMetal1", 319.6, 200.0], ["TopMetal1", 359.6, 200.0], ["TopMetal1", 399.6, 200.0],
  ["TopMetal1", 439.6, 200.0], ["TopMetal1", 479.6, 200.0], ["TopMetal1", 519.6, 200.0], ["TopMetal1", 559.6, 200.0], ["TopMetal1", 599.6, 200.0],
  ["TopMetal1", 639.6, 200.0], ["TopMetal1", 679.6, 200.0], ["TopMetal1", 719.6, 200.0], ["TopMetal1", 759.6, 200.0], ["TopMetal1", 799.6, 200.0],
  ["TopMetal1", 839.6, 200.0], ["TopMetal1", 879.6, 200.0], ["TopMetal1", 919.6, 200.0], ["TopMetal1", 959.6, 200.0], ["TopMetal1", 999.6, 200.0],
  ["TopMetal1", 1039.6, 200.0], ["TopMetal1", 1079.6, 200.0], ["TopMetal1", 1119.6, 200.0], ["TopMetal1", 1159.6, 200.0], ["TopMetal1", 1199.6, 200.0],
  ["TopMetal1", 1239.6, 200.0], ["TopMetal1", 1279.6, 200.0], ["TopMetal1", 1319.6, 200.0], ["TopMetal1", 1359.6, 200.0], ["TopMetal1", 1399.6, 200.0],
  ["TopMetal1", 1439.6, 200.0], ["TopMetal1", 1479.6, 200.0], ["TopMetal1", 1519.6, 200.0], ["TopMetal1", 1559.6, 200.0], ["TopMetal1", 1599.6, 200.0],
  ["TopMetal1", 1639.6, 200.0], ["TopMetal1", 1679.6, 200.0], ["TopMetal1", 1719.6, 200.0], ["TopMetal1", 1759.6, 200.0], ["TopMetal1", 1799.6, 200.0],
  ["TopMetal1", 1839.6, 200.0], ["TopMetal1", 1879.6, 200.0], ["TopMetal1", 1919.6, 200.0], ["TopMetal1", 1959.6, 200.0], ["TopMetal1", 1999.6, 200.0],
  ["TopMetal1", 2039.6, 200.0], ["TopMetal1", 2079.6, 200.0], ["TopMetal1", 2119.6, 200.0], ["TopMetal1", 2159.6, 200.0], ["TopMetal1", 2199.6, 200.0],
  ["TopMetal1", 2239.6, 200.0], ["TopMetal1", 2279.6, 200.0], ["TopMetal1", 2319.6, 200.0], ["TopMetal1", 2359.6, 200.0], ["TopMetal1", 2399.6, 200.0],
  ["TopMetal1", 2439.6, 200.0], ["TopMetal1", 2479.6, 200.0], ["TopMetal1", 2519.6, 200.0], ["TopMetal1", 2559.6, 200.0], ["TopMetal1", 2599.6, 200.0],
  ["TopMetal1", 39.6, 400.0], ["TopMetal1", 79.6, 400.0], ["TopMetal1", 119.6, 400.0], ["TopMetal1", 159.6, 400.0], ["TopMetal1", 199.6, 400.0],
  ["TopMetal1", 239.6, 400.0], ["TopMetal1", 279.6, 400.0], ["TopMetal1", 319.6, 400.0], ["TopMetal1", 359.6, 400.0], ["TopMetal1", 399.6, 400.0],
  ["TopMetal1", 439.6, 400.0], ["TopMetal1", 479.6, 400.0], ["TopMetal1", 519.6, 400.0], ["TopMetal1", 559.6, 400.0], ["TopMetal1", 599.6, 400.0],
  ["TopMetal1", 639.6, 400.0], ["TopMetal1", 679.6, 400.0], ["TopMetal1", 719.6, 400.0], ["TopMetal1", 759.6, 400.0], ["TopMetal1", 799.6, 400.0],
  ["TopMetal1", 839.6, 400.0], ["TopMetal1", 879.6, 400.0], ["TopMetal1", 919.6, 400.0], ["TopMetal1", 959.6, 400.0], ["TopMetal1", 999.6, 400.0],
  ["TopMetal1", 1039.6, 400.0], ["TopMetal1", 1079.6, 400.0], ["TopMetal1", 1119.6, 400.0], ["TopMetal1", 1159.6, 400.0], ["TopMetal1", 1199.6, 400.0],
  ["TopMetal1", 1239.6, 400.0], ["TopMetal1", 1279.6, 400.0], ["TopMetal1", 1319.6, 400.0], ["TopMetal1", 1359.6, 400.0], ["TopMetal1", 1399.6, 400.0],
  ["TopMetal1", 1439.6, 400.0], ["TopMetal1", 1479.6, 400.0], ["TopMetal1", 1519.6, 400.0], ["TopMetal1", 1559.6, 400.0], ["TopMetal1", 1599.6, 400.0],
  ["TopMetal1", 1639.6, 400.0], ["TopMetal1", 1679.6, 400.0], ["TopMetal1", 1719.6, 400.0], ["TopMetal1", 1759.6, 400.0], ["TopMetal1", 1799.6, 400.0],
  ["TopMetal1", 1839.6, 400.0], ["TopMetal1", 1879.6, 400.0], ["TopMetal1", 1919.6, 400.0], ["TopMetal1", 1959.6, 400.0], ["TopMetal1", 1999.6, 400.0],
  ["TopMetal1", 2039.6, 400.0], ["TopMetal1", 2079.6, 400.0], ["TopMetal1", 2119.6, 400.0], ["TopMetal1", 2159.6, 400.0], ["TopMetal1", 2199.6, 400.0],
  ["TopMetal1", 2239.6, 400.0], ["TopMetal1", 2279.6, 400.0], ["TopMetal1", 2319.6, 400.0], ["TopMetal1", 2359.6, 400.0], ["TopMetal1", 2399.6, 400.0],
  ["TopMetal1", 2439.6, 400.0], ["TopMetal1", 2479.6, 400.0], ["TopMetal1", 2519.6, 400.0], ["TopMetal1", 2559.6, 400.0], ["TopMetal1", 2599.6, 400.0],
  ["TopMetal1", 39.6, 600.0], ["TopMetal1", 79.6, 600.0], ["TopMetal1", 119.6, 600.0], ["TopMetal1", 159.6, 600.0], ["TopMetal1", 199.6, 600.0],
  ["TopMetal1", 239.6, 600.0], ["TopMetal1", 279.6, 600.0], ["TopMetal1", 319.6, 600.0], ["TopMetal1", 359.6, 600.0], ["TopMetal1", 399.6, 600.0],
  ["TopMetal1", 439.6, 600.0], ["TopMetal1", 479.6, 600.0], ["TopMetal1", 519.6, 600.0], ["TopMetal1", 559.6, 600.0], ["TopMetal1", 599.6, 600.0],
  ["TopMetal1", 639.6, 600.0], ["TopMetal1", 679.6, 600.0], ["TopMetal1", 719.6, 600.0], ["TopMetal1", 759.6, 600.0], ["TopMetal1", 799.6, 600.0],
  ["TopMetal1", 839.6, 600.0], ["TopMetal1", 879.6, 600.0], ["TopMetal1", 919.6, 600.0], ["TopMetal1", 959.6, 600.0], ["TopMetal1", 999.6, 600.0],
  ["TopMetal1", 1039.6, 600.0], ["TopMetal1", 1079.6, 600.0], ["TopMetal1", 1119.6, 600.0], ["TopMetal1", 1159.6, 600.0], ["TopMetal1", 1199.6, 600.0],
  ["TopMetal1", 1239.6, 600.0], ["TopMetal1", 1279.6, 600.0], ["TopMetal1", 1319.6, 600.0], ["TopMetal1", 1359.6, 600.0], ["TopMetal1", 1399.6, 600.0],
  ["TopMetal1", 1439.6, 600.0], ["TopMetal1", 1479.6, 600.0], ["TopMetal1", 1519.6, 600.0], ["TopMetal1", 1559.6, 600.0], ["TopMetal1", 1599.6, 600.0],
  ["TopMetal1", 1639.6, 600.0], ["TopMetal1", 1679.6, 600.0], ["TopMetal1", 1719.6, 600.0], ["TopMetal1", 1759.6, 600.0], ["TopMetal1", 1799.6, 600.0],
  ["TopMetal1", 1839.6, 600.0], ["TopMetal1", 1879.6, 600.0], ["TopMetal1", 1919.6, 600.0], ["TopMetal1", 1959.6, 600.0], ["TopMetal1", 1999.6, 600.0],
  ["TopMetal1", 2039.6, 600.0], ["TopMetal1", 2079.6, 600.0], ["TopMetal1", 2119.6, 600.0], ["TopMetal1", 2159.6, 600.0], ["TopMetal1", 2199.6, 600.0],
  ["TopMetal1", 2239.6, 600.0], ["TopMetal1", 2279.6, 600.0], ["TopMetal1", 2319.6, 600.0], ["TopMetal1", 2359.6, 600.0], ["TopMetal1", 2399.6, 600.0],
  ["TopMetal1", 2439.6, 600.0], ["TopMetal1", 2479.6, 600.0], ["TopMetal1", 2519.6, 600.0], ["TopMetal1", 2559.6, 600.0], ["TopMetal1", 2599.6, 600.0],
  ["TopMetal1", 39.6, 800.0], ["TopMetal1", 79.6, 800.0], ["TopMetal1", 119.6, 800.0], ["TopMetal1", 159.6, 800.0], ["TopMetal1", 199.6, 800.0],
  ["TopMetal1", 239.6, 800.0], ["TopMetal1", 279.6, 800.0], ["TopMetal1", 319.6, 800.0], ["TopMetal1", 359.6, 800.0], ["TopMetal1", 399.6, 800.0],
  ["TopMetal1", 439.6, 800.0], ["TopMetal1", 479.6, 800.0], ["TopMetal1", 519.6, 800.0], ["TopMetal1", 559.6, 800.0], ["TopMetal1", 599.6, 800.0],
  ["TopMetal1", 639.6, 800.0], ["TopMetal1", 679.6, 800.0], ["TopMetal1", 719.6, 800.0], ["TopMetal1", 759.6, 800.0], ["TopMetal1", 799.6, 800.0],
  ["TopMetal1", 839.6, 800.0], ["TopMetal1", 879.6, 800.0], ["TopMetal1", 919.6, 800.0], ["TopMetal1", 959.6, 800.0], ["TopMetal1", 999.6, 800.0],
  ["TopMetal1", 1039.6, 800.0], ["TopMetal1", 1079.6, 800.0], ["TopMetal1", 1119.6, 800.0], ["TopMetal1", 1159.6, 800.0], ["TopMetal1", 1199.6, 800.0],
  ["TopMetal1", 1239.6, 800.0], ["TopMetal1", 1279.6, 800.0], ["TopMetal1", 1319.6, 800.0], ["TopMetal1", 1359.6, 800.0], ["TopMetal1", 1399.6, 800.0],
  ["TopMetal1", 1439.6, 800.0], ["TopMetal1", 1479.6, 800.0], ["TopMetal1", 1519.6, 800.0], ["TopMetal1", 1559.6, 800.0], ["TopMetal1", 1599.6, 800.0],
  ["TopMetal1", 1639.6, 800.0], ["TopMetal1", 1679.6, 800.0], ["TopMetal1", 1719.6, 800.0], ["TopMetal1", 1759.6, 800.0], ["TopMetal1", 1799.6, 800.0],
  ["TopMetal1", 1839.6, 800.0], ["TopMetal1", 1879.6, 800.0], ["TopMetal1", 1919.6, 800.0], ["TopMetal1", 1959.6, 800.0], ["TopMetal1", 1999.6, 800.0],
  ["TopMetal1", 2039.6, 800.0], ["TopMetal1", 2079.6, 800.0], ["TopMetal1", 2119.6, 800.0], ["TopMetal1", 2159.6, 800.0], ["TopMetal1", 2199.6, 800.0],
  ["TopMetal1", 2239.6, 800.0], ["TopMetal1", 2279.6, 800.0], ["TopMetal1", 2319.6, 800.0], ["TopMetal1", 2359.6, 800.0], ["TopMetal1", 2399.6, 800.0],
  ["TopMetal1", 2439.6, 800.0], ["TopMetal1", 2479.6, 800.0], ["TopMetal1", 2519.6, 800.0], ["TopMetal1", 2559.6, 800.0], ["TopMetal1", 2599.6, 800.0],
  ["TopMetal1", 39.6, 1000.0], ["TopMetal1", 79.6, 1000.0], ["TopMetal1", 119.6, 1000.0], ["TopMetal1", 159.6, 1000.0], ["TopMetal1", 199.6, 1000.0],
  ["TopMetal1", 239.6, 1000.0], ["TopMetal1", 279.6, 1000.0], ["TopMetal1", 319.6, 1000.0], ["TopMetal1", 359.6, 1000.0], ["TopMetal1", 399.6, 1000.0],
  ["TopMetal1", 439.6, 1000.0], ["TopMetal1", 479.6, 1000.0], ["TopMetal1", 519.6, 1000.0], ["TopMetal1", 559.6, 1000.0], ["TopMetal1", 599.6, 1000.0],
  ["TopMetal1", 639.6, 1000.0], ["TopMetal1", 679.6, 1000.0], ["TopMetal1", 719.6, 1000.0], ["TopMetal1", 759.6, 1000.0], ["TopMetal1", 799.6, 1000.0],
  ["TopMetal1", 839.6, 1000.0], ["TopMetal1", 879.6, 1000.0], ["TopMetal1", 919.6, 1000.0], ["TopMetal1", 959.6, 1000.0], ["TopMetal1", 999.6, 1000.0],
  ["TopMetal1", 1039.6, 1000.0], ["TopMetal1", 1079.6, 1000.0], ["TopMetal1", 1119.6, 1000.0], ["TopMetal1", 1159.6, 1000.0], ["TopMetal1", 1199.6, 1000.0],
  ["TopMetal1", 1239.6, 1000.0], ["TopMetal1", 1279.6, 1000.0], ["TopMetal1", 1319.6, 1000.0], ["TopMetal1", 1359.6, 1000.0], ["TopMetal1", 1399.6, 1000.0],
  ["TopMetal1", 1439.6, 1000.0], ["TopMetal1", 1479.6, 1000.0], ["TopMetal1", 1519.6, 1000.0], ["TopMetal1", 1559.6, 1000.0], ["TopMetal1", 1599.6, 1000.0],
  ["TopMetal1", 1639.6, 1000.0], ["TopMetal1", 1679.6, 1000.0], ["TopMetal1", 1719.6, 1000.0], ["TopMetal1", 1759.6, 1000.0], ["TopMetal1", 1799.6, 1000.0],
  ["TopMetal1", 1839.6, 1000.0], ["TopMetal1", 1879.6, 1000.0], ["TopMetal1", 1919.6, 1000.0], ["TopMetal1", 1959.6, 1000.0], ["TopMetal1", 1999.6, 1000.0],
  ["TopMetal1", 2039.6, 1000.0], ["TopMetal1", 2079.6, 1000.0], ["TopMetal1", 2119.6, 1000.0], ["TopMetal1", 2159.6, 1000.0], ["TopMetal1", 2199.6, 1000.0],
  ["TopMetal1", 2239.6, 1000.0], ["TopMetal1", 2279.6, 1000.0], ["TopMetal1", 2319.6, 1000.0], ["TopMetal1", 2359.6, 1000.0], ["TopMetal1", 2399.6, 1000.0],
  ["TopMetal1", 2439.6, 1000.0], ["TopMetal1", 2479.6, 1000.0], ["TopMetal1", 2519.6, 1000.0], ["TopMetal1", 2559.6, 1000.0], ["TopMetal1", 2599.6, 1000.0],
  ["TopMetal1", 39.6, 1200.0], ["TopMetal1", 79.6, 1200.0], ["TopMetal1", 119.6, 1200.0], ["TopMetal1", 159.6, 1200.0], ["TopMetal1", 199.6, 1200.0],
  ["TopMetal1", 239.6, 1200.0], ["TopMetal1", 279.6, 1200.0], ["TopMetal1", 319.6, 1200.0], ["TopMetal1", 359.6, 1200.0], ["TopMetal1", 399.6, 1200.0],
  ["TopMetal1", 439.6, 1200.0], ["TopMetal1", 479.6, 1200.0], ["TopMetal1", 519.6, 1200.0], ["TopMetal1", 559.6, 1200.0], ["TopMetal1", 599.6, 1200.0],
  ["TopMetal1", 639.6, 1200.0], ["TopMetal1", 679.6, 1200.0], ["TopMetal1", 719.6, 1200.0], ["TopMetal1", 759.6, 1200.0], ["TopMetal1", 799.6, 1200.0],
  ["TopMetal1", 839.6, 1200.0], ["TopMetal1", 879.6, 1200.0], ["TopMetal1", 919.6, 1200.0], ["TopMetal1", 959.6, 1200.0], ["TopMetal1", 999.6, 1200.0],
  ["TopMetal1", 1039.6, 1200.0], ["TopMetal1", 1079.6, 1200.0], ["TopMetal1", 1119.6, 1200.0], ["TopMetal1", 1159.6, 1200.0], ["TopMetal1", 1199.6, 1200.0],
  ["TopMetal1", 1239.6, 1200.0], ["TopMetal1", 1279.6, 1200.0], ["TopMetal1", 1319.6, 1200.0], ["TopMetal1", 1359.6, 1200.0], ["TopMetal1", 1399.6, 1200.0],
  ["TopMetal1", 1439.6, 1200.0], ["TopMetal1", 1479.6, 1200.0], ["TopMetal1", 1519.6, 1200.0], ["TopMetal1", 1559.6, 1200.0], ["TopMetal1", 1599.6, 1200.0],
  ["TopMetal1", 1639.6, 1200.0], ["TopMetal1", 1679.6, 1200.0], ["TopMetal1", 1719.6, 1200.0], ["TopMetal1", 1759.6, 1200.0], ["TopMetal1", 1799.6, 1200.0],
  ["TopMetal1", 1839.6, 1200.0], ["TopMetal1", 1879.6, 1200.0], ["TopMetal1", 1919.6, 1200.0], ["TopMetal1", 1959.6, 1200.0], ["TopMetal1", 1999.6, 1200.0],
  ["TopMetal1", 2039.6, 1200.0], ["TopMetal1", 2079.6, 1200.0], ["TopMetal1", 2119.6, 1200.0], ["TopMetal1", 2159.6, 1200.0], ["TopMetal1", 2199.6, 1200.0],
  ["TopMetal1", 2239.6, 1200.0], ["TopMetal1", 2279.6, 1200.0], ["TopMetal1", 2319.6, 1200.0], ["TopMetal1", 2359.6, 1200.0], ["TopMetal1", 2399.6, 1200.0],
  ["TopMetal1", 2439.6, 1200.0], ["TopMetal1", 2479.6, 1200.0], ["TopMetal1", 2519.6, 1200.0], ["TopMetal1", 2559.6, 1200.0], ["TopMetal1", 2599.6, 1200.0],
  ["TopMetal1", 39.6, 1400.0], ["TopMetal1", 79.6, 1400.0], ["TopMetal1", 119.6, 1400.0], ["TopMetal1", 159.6, 1400.0], ["TopMetal1", 199.6, 1400.0],
  ["TopMetal1", 239.6, 1400.0], ["TopMetal1", 279.6, 1400.0], ["TopMetal1", 319.6, 1400.0], ["TopMetal1", 359.6, 1400.0], ["TopMetal1", 399.6, 1400.0],
  ["TopMetal1", 439.6, 1400.0], ["TopMetal1", 479.6, 1400.0], ["TopMetal1", 519.6, 1400.0], ["TopMetal1", 559.6, 1400.0], ["TopMetal1", 599.6, 1400.0],
  ["TopMetal1", 639.6, 1400.0], ["TopMetal1", 679.6, 1400.0], ["TopMetal1", 719.6, 1400.0], ["TopMetal1", 759.6, 1400.0], ["TopMetal1", 799.6, 1400.0],
  ["TopMetal1", 839.6, 1400.0], ["TopMetal1", 879.6, 1400.0], ["TopMetal1", 919.6, 1400.0], ["TopMetal1", 959.6, 1400.0], ["TopMetal1", 999.6, 1400.0],
  ["TopMetal1", 1039.6, 1400.0], ["TopMetal1", 1079.6, 1400.0], ["TopMetal1", 1119.6, 1400.0], ["TopMetal1", 1159.6, 1400.0], ["TopMetal1", 1199.6, 1400.0],
  ["TopMetal1", 1239.6, 1400.0], ["TopMetal1", 1279.6, 1400.0], ["TopMetal1", 1319.6, 1400.0], ["TopMetal1", 1359.6, 1400.0], ["TopMetal1", 1399.6, 1400.0],
  ["TopMetal1", 1439.6, 1400.0], ["TopMetal1", 1479.6, 1400.0], ["TopMetal1", 1519.6, 1400.0], ["TopMetal1", 1559.6, 1400.0], ["TopMetal1", 1599.6, 1400.0],
  ["TopMetal1", 1639.6, 1400.0], ["TopMetal1", 1679.6, 1400.0], ["TopMetal1", 1719.6, 1400.0], ["TopMetal1", 1759.6, 1400.0], ["TopMetal1", 1799.6, 1400.0],
  ["TopMetal1", 1839.6, 1400.0], ["TopMetal1", 1879.6, 1400.0], ["TopMetal1", 1919.6, 1400.0], ["TopMetal1", 1959.6, 1400.0], ["TopMetal1", 1999.6, 1400.0],
  ["TopMetal1", 2039.6, 1400.0], ["TopMetal1", 2079.6, 1400.0], ["TopMetal1", 2119.6, 1400.0], ["TopMetal1", 2159.6, 1400.0], ["TopMetal1", 2199.6, 1400.0],
  ["TopMetal1", 2239.6, 1400.0], ["TopMetal1", 2279.6, 1400.0], ["TopMetal1", 2319.6, 1400.0], ["TopMetal1", 2359.6, 1400.0], ["TopMetal1", 2399.6, 1400.0],
  ["TopMetal1", 2439.6, 1400.0], ["TopMetal1", 2479.6, 1400.0], ["TopMetal1", 2519.6, 1400.0], ["TopMetal1", 2559.6, 1400.0], ["TopMetal1", 2599.6, 1400.0],
  ["TopMetal1", 39.6, 1600.0], ["TopMetal1", 79.6, 1600.0], ["TopMetal1", 119.6, 1600.0], ["TopMetal1", 159.6, 1600.0], ["TopMetal1", 199.6, 1600.0],
  ["TopMetal1", 239.6, 1600.0], ["TopMetal1", 279.6, 1600.0], ["TopMetal1", 319.6, 1600.0], ["TopMetal1", 359.6, 1600.0], ["TopMetal1", 399.6, 1600.0],
  ["TopMetal1", 439.6, 1600.0], ["TopMetal1", 479.6, 1600.0], ["TopMetal1", 519.6, 1600.0], ["TopMetal1", 559.6, 1600.0], ["TopMetal1", 599.6, 1600.0],
  ["TopMetal1", 639.6, 1600.0], ["TopMetal1", 679.6, 1600.0], ["TopMetal1", 719.6, 1600.0], ["TopMetal1", 759.6, 1600.0], ["TopMetal1", 799.6, 1600.0],
  ["TopMetal1", 839.6, 1600.0], ["TopMetal1", 879.6, 1600.0], ["TopMetal1", 919.6, 1600.0], ["TopMetal1", 959.6, 1600.0], ["TopMetal1", 999.6, 1600.0],
  ["TopMetal1", 1039.6, 1600.0], ["TopMetal1", 1079.6, 1600.0], ["TopMetal1", 1119.6, 1600.0], ["TopMetal1", 1159.6, 1600.0], ["TopMetal1", 1199.6, 1600.0],
  ["TopMetal1", 1239.6, 1600.0], ["TopMetal1", 1279.6, 1600.0], ["TopMetal1", 1319.6, 1600.0], ["TopMetal1", 1359.6, 1600.0], ["TopMetal1", 1399.6, 1600.0],
  ["TopMetal1", 1439.6, 1600.0], ["TopMetal1", 1479.6, 1600.0], ["TopMetal1", 1519.6, 1600.0], ["TopMetal1", 1559.6, 1600.0], ["TopMetal1", 1599.6, 1600.0],
  ["TopMetal1", 1639.6, 1600.0], ["TopMetal1", 1679.6, 1600.0], ["TopMetal1", 1719.6, 1600.0], ["TopMetal1", 1759.6, 1600.0], ["TopMetal1", 1799.6, 1600.0],
  ["TopMetal1", 1839.6, 1600.0], ["TopMetal1", 1879.6, 1600.0], ["TopMetal1", 1919.6, 1600.0], ["TopMetal1", 1959.6, 1600.0], ["TopMetal1", 1999.6, 1600.0],
  ["TopMetal1", 2039.6, 1600.0], ["TopMetal1", 2079.6, 1600.0], ["TopMetal1", 2119.6, 1600.0], ["TopMetal1", 2159.6, 1600.0], ["TopMetal1", 2199.6, 1600.0],
  ["TopMetal1", 2239.6, 1600.0], ["TopMetal1", 2279.6, 1600.0], ["TopMetal1", 2319.6, 1600.0], ["TopMetal1", 2359.6, 1600.0], ["TopMetal1", 2399.6, 1600.0],
  ["TopMetal1", 2439.6, 1600.0], ["TopMetal1", 2479.6, 1600.0], ["TopMetal1", 2519.6, 1600.0], ["TopMetal1", 2559.6, 1600.0], ["TopMetal1", 2599.6, 1600.0],
]

# Outline fixed at RTL freeze, from the frozen RTL's scan netlist at 50% per
# band and 1.5 to 1 (the specification, section Floorplan).
[[goal]]
figure = "die_area_um2"
min = 4614352
max = 4614354

[[goal]]
figure = "die_width_um"
min = 2630.87
max = 2630.89

[[goal]]
figure = "die_height_um"
min = 1753.91
max = 1753.93
