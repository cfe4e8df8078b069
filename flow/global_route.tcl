# Global routing of swale_dmc

source flow/corners.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir/reports

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* SDF* ICG* DHL* DLL*}
set hold_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
    HB4xp67_ASAP7_75t_R}

# Route on the layers of the floorplan, around the M7 bands
# No overflow is accepted: a crowded route stops here with its report.
global_route -verbose -congestion_report_file $out_dir/reports/congestion.rpt
estimate_parasitics -global_routing

# Repair on the global routes, rerouting only what the repairs touch
# The scan_en and test_mode trees are repaired with their case analysis
# lifted, as in the clock tree stage.
global_route -start_incremental
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
repair_design
set_case_analysis 0 $mode_ports
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
unset_case_analysis $mode_ports
repair_design
set_case_analysis 0 $mode_ports
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion.rpt
estimate_parasitics -global_routing

write_db $out_dir/global_route.odb
write_def $out_dir/global_route.def

source flow/stage_reports.tcl
