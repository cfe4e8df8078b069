# Placement of swale_dmc

source flow/setup.tcl
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir/reports

read_db $::env(GLOBAL_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* SDF* ICG* DHL* DLL*}

# Release the channel regions
# Global placement has put each channel's logic in its slice. The legalizer
# keeps cells of no group out of every region, so it would push the repair
# buffers, which join none, into the centre column. Repairs and legal moves
# are local, so the channels stay in their slices without the regions.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
report_net scan_en > $out_dir/reports/scan_en.txt

# Repair setup with ideal clocks, then the slews that sizing left
repair_timing -setup
estimate_parasitics -placement
repair_design

# Legalize, then repair what the moves changed
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $out_dir/place.odb
write_def $out_dir/place.def

# Report timing at SS_aged in the functional mode
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/reports/setup.txt
report_checks -path_delay max -through [get_cells {u_ch*.u_picker.*}] -group_path_count 8 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/reports/picker.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical.txt
report_worst_slack -max -digits 1 > $out_dir/reports/summary.txt
report_tns -digits 1 >> $out_dir/reports/summary.txt
report_design_area >> $out_dir/reports/summary.txt

# Count cells by flavour and kind
set counts [dict create all 0 LVT 0 SLVT 0 RVT 0 flops 0 taps 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    dict incr counts all
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macros
    } elseif {[string match TAPCELL* $master]} {
        dict incr counts taps
    } else {
        regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour
        dict incr counts [dict get {L LVT SL SLVT R RVT} $flavour]
        if {[string match SDFH* $master]} {
            dict incr counts flops
        }
    }
}
set logic [expr {[dict get $counts all] - [dict get $counts taps] - [dict get $counts macros]}]
set cell_counts [open $out_dir/reports/cells.txt w]
dict for {kind count} $counts {
    puts $cell_counts "$kind $count"
}
puts $cell_counts [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / $logic}]]
close $cell_counts
