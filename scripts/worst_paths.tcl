# Worst paths of a routed layout

source flow/corners.tcl
if {[llength $corners] != 1} {
    error "worst paths are timed one corner a session, not with $corners loaded"
}
set corner [lindex $corners 0]
set mode $::env(MODE)
set check $::env(CHECK)
set report_file $::env(REPORT)

# Read the layout, the mode's constraints and the extracted wires
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(SPEF)]} {
    error "no parasitics at $::env(SPEF)"
}
read_spef $::env(SPEF)
puts "timing $mode at $corner ($check) on $::env(FINAL_DB) with $::env(SPEF)"

# Port groups of the block
# Each group is timed from its inputs and to its outputs separately. Ports
# that the mode leaves unconstrained give no path, which is reported.
set groups {
    dfi_phy {dfi_* phy_*}
    request_tag {req_* tag_*}
    ring {ring_*}
    frequency_switch {fsw_*}
    scan {scan_*}
}
set path_type [expr {$check eq "setup" ? "max" : "min"}]
set report [open $report_file w]
set found 0

# Report the worst register path and one path each way per group
proc write_path {report title args} {
    upvar path_type path_type found found
    set paths [find_timing_paths -path_delay $path_type -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        puts $report "== $title: no constrained path"
        puts "$title: no constrained path"
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $report [format "== %s: slack %.1f ps" $title $slack]
    puts [format "%s: slack %.1f ps, %s -> %s" $title $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    sta::with_output_to_variable text {
        report_checks -path_delay $path_type -group_path_count 1 -sort_by_slack \
            -fields {fanout cap slew} -digits 1 -format full_clock_expanded {*}$args
    }
    puts $report $text
    incr found
}

write_path $report "worst register path" -from [all_registers] -to [all_registers]
write_path $report "worst path of the mode"
foreach {group patterns} $groups {
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs]} {
        write_path $report "$group inputs" -from $inputs
    }
    if {[llength $outputs]} {
        write_path $report "$group outputs" -to $outputs
    }
}
close $report

# Fail on a session that timed nothing
if {$found < 2} {
    puts "worst paths: FAIL, only $found paths found"
    exit 1
}
puts "worst paths: $found paths written to $report_file"
