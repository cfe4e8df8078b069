# Swale-DMC constraints shared by all modes

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {req_ready* tag_*}]

# Transition limits
set_max_transition 90 [current_design]
set_max_transition 60 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The SRAM views are typical only, so their arcs carry 10% each way at every corner.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_256x34 */fakeram7_64x21 */fakeram7_64x28 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Each crossing ends in a two-flop synchronizer
# or is data held stable behind a synchronized toggle, so setup is bounded to
# one core_clk period from launch to capture, without clock latency.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same bound in the other direction, ring node to core registers.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Asynchronous inputs
set async_inputs [get_ports {core_rst_n ring_rst_n fsw_req fsw_point* fsw_clk_ack}]
# The two resets and the clock controller's handshakes change at any time and
# enter only through two-flop synchronizers. Their wire to the first stage is
# kept within one core_clk period so that the synchronizer keeps its settling time.
set_max_delay 1250 -ignore_clock_latency -from $async_inputs
# No hold check applies to a signal that has no clock.
set_false_path -hold -from $async_inputs

# Asynchronous outputs
set async_outputs [get_ports {fsw_ack fsw_error fsw_clk_req}]
# fsw_ack, fsw_error and fsw_clk_req are registered and read by the clock
# controller through its own synchronizer, so only their wire delay is bounded.
set_max_delay 1250 -ignore_clock_latency -to $async_outputs
# The receiver samples them on its own clock, so no hold check applies.
set_false_path -hold -to $async_outputs
