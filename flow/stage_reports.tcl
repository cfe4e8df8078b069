# Reports of a layout stage

# Report paths, limits and clocks at each corner
report_checks -scenes SS_aged -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/reports/setup.txt
report_checks -scenes FF -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/electrical.txt
file delete $out_dir/reports/clocks.txt
foreach scene {SS_aged TT FF} {
    puts "report clocks at $scene"
    report_clock_latency -scenes $scene >> $out_dir/reports/clocks.txt
    report_clock_skew -scenes $scene >> $out_dir/reports/clocks.txt
    report_clock_skew -hold -scenes $scene >> $out_dir/reports/clocks.txt
}

# Sum up slack at each corner, in ps
set summary [open $out_dir/reports/summary.txt w]
foreach scene {SS_aged TT FF} {
    set handle [sta::find_scene $scene]
    puts $summary [format "%-8s setup_wns %8.1f setup_tns %10.1f hold_wns %8.1f hold_tns %10.1f" $scene \
        [expr {1e12 * [sta::worst_slack_scene $handle max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle max]}] \
        [expr {1e12 * [sta::worst_slack_scene $handle min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle min]}]]
}
close $summary
report_design_area >> $out_dir/reports/summary.txt

# Count cells by flavour and kind
# Clock cells are the tree builder's and the trunk's, hold cells the RVT
# buffers and delay cells that hold repair adds.
set counts [dict create all 0 LVT 0 SLVT 0 RVT 0 flops 0 clock 0 hold 0 taps 0 fillers 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    dict incr counts all
    if {[[$inst getMaster] isBlock]} {
        dict incr counts macros
        continue
    }
    if {[string match TAPCELL* $master]} {
        dict incr counts taps
        continue
    }
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        dict incr counts fillers
        continue
    }
    regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour
    dict incr counts [dict get {L LVT SL SLVT R RVT} $flavour]
    if {[string match SDFH* $master]} {
        dict incr counts flops
    }
    if {[regexp {^(clkbuf|clock_)} [$inst getName]]} {
        dict incr counts clock
    } elseif {[regexp {^(BUFx2|HB[1-4]xp67)_ASAP7_75t_R$} $master]} {
        dict incr counts hold
    }
}
set logic [expr {[dict get $counts all] - [dict get $counts taps] - [dict get $counts fillers] \
    - [dict get $counts macros]}]
set cell_counts [open $out_dir/reports/cells.txt w]
dict for {kind count} $counts {
    puts $cell_counts "$kind $count"
}
puts $cell_counts [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / $logic}]]
close $cell_counts
foreach name {summary cells} {
    set report [open $out_dir/reports/$name.txt]
    puts [read $report]
    close $report
}
