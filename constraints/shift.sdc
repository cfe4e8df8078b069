# Swale-DMC constraints, scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]

# Mode pins
# Shift holds scan_en high, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# Shift holds test_mode high, so every clock gate passes the clock.
set_case_analysis 1 [get_ports test_mode]

source constraints/swale_dmc.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Scan chains
# Chains 0 to 30 shift on core_clk and chain 31 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[31]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[31]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[31]}]

# Functional ports
# The core and ring ports keep the same 4 ns budget while the chains shift.
set core_inputs [get_ports {dfi_init_complete* phy_probe_done* phy_probe_pass* req_valid* req_desc*}]
set core_outputs [get_ports {dfi_address* dfi_cs* dfi_reset_n* dfi_wck_en* dfi_wck_toggle* dfi_init_start* dfi_frequency* dfi_freq_fsp* phy_dly_load* phy_dly_select* phy_dly_code* phy_probe_req* req_ready* tag_valid* tag_id* tag_error*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
