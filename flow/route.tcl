# Detailed routing of swale_dmc

source flow/corners.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir/reports

read_db $::env(GLOBAL_ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* SDF* ICG* DHL* DLL*}
set rules $platform/rcx_patterns.rules

# Route in detail, curing antennas on the way
detailed_route -output_drc $out_dir/reports/route_drc.rpt

# Check antennas
set antennas [check_antennas -report_file $out_dir/reports/antennas.txt]
if {$antennas} {
    repair_antennas
    detailed_route -output_drc $out_dir/reports/route_drc.rpt
    set antennas [check_antennas -report_file $out_dir/reports/antennas.txt]
}
puts "antenna violations: $antennas"

# Save before extraction, which drops the router's patches
write_db $out_dir/route.odb
write_def $out_dir/route.def

# Repair timing and limits on extracted wires where they fail
# Hold cells are freed and the case analysis of the scan_en and test_mode
# trees lifted as in the earlier stages. The router runs again on what the
# repairs changed.
extract_parasitics -for_timing -ext_model_file $rules
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/limits_routed.txt
set_case_analysis 0 $mode_ports
set limits [open $out_dir/reports/limits_routed.txt]
set over [regexp -all {VIOLATED} [read $limits]]
close $limits
puts [format "routed: setup %.1f ps, hold %.1f ps, %d pins over a limit" $setup_slack $hold_slack $over]
if {$setup_slack < 0 || $hold_slack < 5 || $over} {
    set hold_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
        HB4xp67_ASAP7_75t_R}
    unset_dont_use $hold_cells
    unset_case_analysis $mode_ports
    repair_routed_timing -hold_margin 10 -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $out_dir/reports/route_drc.rpt]
    set_case_analysis 0 $mode_ports
    set_dont_use $hold_cells
    detailed_route -output_drc $out_dir/reports/route_drc.rpt
    write_db $out_dir/route.odb
    write_def $out_dir/route.def
    extract_parasitics -for_timing -ext_model_file $rules
}

source flow/stage_reports.tcl

# Stop on violations the router left
source flow/router_violations.tcl
stop_on_router_violations $out_dir/reports/route_drc.rpt
