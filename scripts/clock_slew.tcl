# Clock transition check

# Take the limit of the specification, in ps
set limit 60.0

source flow/corners.tcl
if {[llength $corners] != 1} {
    error "time one corner at a time: CORNERS holds '$corners'"
}
set corner [lindex $corners 0]
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir/reports

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Collect the pins of every clock network
# The walk goes from each clock port through buffers, inverters and clock
# gates, and stops at the registers and macros.
set queue {}
set clock_pins {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend queue [get_nets -of_objects $port]
        lappend clock_pins $port
    }
}
if {![llength $queue]} {
    error "no clock has a source port"
}
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net] {
        lappend clock_pins $pin
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|CKINV|ICG)} [get_property $cell ref_name]]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend clock_pins $output
                lappend queue [get_nets -of_objects $output]
            }
        }
    }
}
puts "$corner: [dict size $seen] clock nets"

# Judge the transition at every pin on them
set pins 0
set over {}
set worst {none 0.0}
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "no transition is known at [get_full_name $pin]"
    }
    incr pins
    if {$slew > [lindex $worst 1]} {
        set worst [list [get_full_name $pin] $slew]
    }
    if {$slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
    }
}
if {!$pins} {
    error "no clock pin was timed"
}
set report [open $out_dir/reports/clock_slew_$corner.txt w]
puts $report [format "%s: %d clock pins, limit %.1f ps, %d over it, worst %.1f ps at %s" $corner $pins \
    $limit [llength $over] [lindex $worst 1] [lindex $worst 0]]
foreach entry [lsort -real -decreasing -index 1 $over] {
    puts $report [format "%-60s %7.1f" {*}$entry]
}
close $report
if {[llength $over]} {
    puts "clock slew check: FAIL at $corner, [llength $over] of $pins clock pins over $limit ps"
    error "clock transitions over the limit at $corner"
}
puts [format "clock slew check: %s passed, %d clock pins within %.1f ps, worst %.1f ps at %s" $corner $pins \
    $limit [lindex $worst 1] [lindex $worst 0]]
