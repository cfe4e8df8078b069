# Timing of one corner in one mode

source flow/corners.tcl
set corner [lindex $corners 0]
set mode [file rootname [file tail $::env(SDC)]]
set tag $::env(TIMING_TAG)
set out_dir $::env(STAGE_DIR)/timing
file mkdir $out_dir

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Report the worst paths and every pin over a limit
set name ${tag}_${corner}_${mode}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/${name}_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/${name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${name}_limits.txt
set limits [open $out_dir/${name}_limits.txt]
set over [regexp -all {VIOLATED} [read $limits]]
close $limits

# Add the figures to the stage's table, in ps
# A slack of 1e30 or more means that nothing was timed, which must fail.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {abs($setup) >= 1e29 || abs($hold) >= 1e29} {
    puts "timing: FAIL, no path timed at $corner in $mode"
    exit 1
}
set line [format "%-6s %-8s %-6s setup %8.1f hold %8.1f limits %d" $tag $corner $mode $setup $hold $over]
set table [open $::env(TIMING_TABLE) a]
puts $table $line
close $table
puts "timing: $line"
