# Swale-DMC constraints, functional mode

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]

# Mode pins
# Functional operation holds scan_en low, so every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]
# Functional operation holds test_mode low, so clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/swale_dmc.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# DFI and PHY, south edge
set south_inputs [get_ports {dfi_init_complete* phy_probe_done* phy_probe_pass*}]
set south_outputs [get_ports {dfi_address* dfi_cs* dfi_reset_n* dfi_wck_en* dfi_wck_toggle* dfi_init_start* dfi_frequency* dfi_freq_fsp* phy_dly_load* phy_dly_select* phy_dly_code* phy_probe_req*}]
set_input_delay {*}$core -max 500 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 500 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# Requests and tags, north edge
set north_inputs [get_ports {req_valid* req_desc*}]
set north_outputs [get_ports {req_ready* tag_valid* tag_id* tag_error*}]
set_input_delay {*}$core -max 600 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 600 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# Register ring, west edge
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 2250 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2250 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports, east edge
# The chains only shift with scan_en high, but the first and last flop of
# each chain still face these ports, so they are timed like the DFI ports,
# each against its chain's clock. Chain 31 shifts on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 500 [get_ports {scan_in[31]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$ring -max 500 [get_ports {scan_out[31]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[31]}]
