# Fill and final views of swale_dmc

source flow/corners.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir/reports

read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Fill every row, taps kept
# Filler cells alone, of each flavour, since a filler takes its neighbours'
# implant. Decap cells put in after routing can come too close to the wires.
set fillers {}
foreach flavour {L SL R} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

# Count what the router's checker finds, and faults of the wiring
detailed_route -check_only -output_drc $out_dir/reports/drc.rpt
source flow/router_violations.tcl
set markers [router_violations $out_dir/reports/drc.rpt]
set wiring [check_wiring]
puts "router markers: $markers, wiring faults: $wiring"

write_db $out_dir/swale_dmc.odb
write_def $out_dir/swale_dmc.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $out_dir/swale_dmc.v

# Time the routed design on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/stage_reports.tcl
