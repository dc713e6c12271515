# SPEED GRADE
# One SDC serves both speed grades on the same layout. CORE_PERIOD is
# core_clk's period in ns: 10 for the 100 MHz grade and 8 for the 125 MHz
# grade. The sign-off configurations set it in each mode, the layout flow
# in its configuration (flow/config/design.mk). Without it the constraints
# stop rather than take a period of their own.
if {![info exists ::env(CORE_PERIOD)]} {
  error "func.sdc: CORE_PERIOD (core_clk period in ns) is not set"
}
if {$::env(CORE_PERIOD) ni {8 10}} {
  error "func.sdc: CORE_PERIOD is $::env(CORE_PERIOD), not a speed grade's 8 or 10"
}
set core_period [expr {double($::env(CORE_PERIOD))}]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan shift is off, so every scan flop takes its D input
# and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# CORE_CLK: INGRESS (WEST)
set core_outside [at_mean_arrival core_clk]
set ingress_ports [get_ports {ing_valid ing_record[*]}]
# The chip's port budgets keep their share of the cycle at each grade:
# 35% of core_clk's period outside for the ingress inputs, 40% for the
# descriptor outputs and 50% for the result outputs (3.5, 4.0 and 5.0 ns at
# 10 ns; 2.8, 3.2 and 4.0 ns at 8 ns).
set_input_delay {*}$core_outside -max [expr {0.35 * $core_period}] $ingress_ports
set_input_delay {*}$core_outside -min 0.0 $ingress_ports

# CORE_CLK: DESCRIPTORS AND RESULTS (EAST)
set descriptor_ports [get_ports {dreq_valid dreq_desc[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $descriptor_ports
set_output_delay {*}$core_outside -min 0.0 $descriptor_ports

set result_ports [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $result_ports
set_output_delay {*}$core_outside -min 0.0 $result_ports

# CORE_CLK: SCAN PORTS (SOUTH)
# The chains carry nothing in this mode, but scan_in still has a setup
# check at the first flop of each chain and scan_out hangs on the last one.
# 2.5 ns outside (a quarter of the 100 MHz grade's period, at both grades)
# keeps both timed without taking from the rest.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max 2.5 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max 2.5 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# PCLK: APB (SOUTH)
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs

set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# CROSSINGS BETWEEN PCLK AND CORE_CLK
# The request and acknowledge levels enter two-flop synchronizers, and the
# held address, write data and read data stay stable until their qualifier
# has crossed. One core_clk period bounds the skew between the bits of each
# held word, measured from the launching flop to the capturing flop.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# Same crossing: the clocks are asynchronous, so a hold check between them
# has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# The acknowledge, error flag, read data and core-ready level back to the
# APB side, under the same scheme and the same one-period bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# Same crossing: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# RESETS
# The resets are asynchronous. Each gets a nominal input delay on its own
# clock so that no input is left without one, and the bounds below replace
# the recovery check that the delay would otherwise set.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0.0 [get_ports presetn]

# core_rst_n is asserted asynchronously and reaches only the clear pins of
# its synchronizer in this mode. Its path is bounded to one core_clk period
# so that it stays timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Same input: the release is resynchronized, so removal has no meaning.
set_false_path -hold -from [get_ports core_rst_n]

# presetn is handled the same way in the pclk domain, bounded to one pclk
# period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# Same input: the release is resynchronized, so removal has no meaning.
set_false_path -hold -from [get_ports presetn]
