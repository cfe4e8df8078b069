#!/usr/bin/env tclsh
# Clock layer report

# Take the layer rule of the specification
# Above the leaf buffers a clock routes on M6 and M7 alone. A buffer's pins
# lie on M1, so each end of a net may drop to its pin through a via stack,
# with at most this much wire on the layers below M6.
set upper_layers {M6 M7}
set pin_drop_um 0.5
set clock_ports {core_clk ring_clk}

if {[llength $argv] != 2} {
    puts "usage: clock_layers.tcl ROUTED_DEF REPORT"
    exit 2
}
lassign $argv def_file report_file

proc tokens {line} {
    return [regexp -all -inline {\S+} $line]
}

# Read cells, ports and nets with their wiring
puts "reading $def_file"
set channel [open $def_file]
set section ""
set statement ""
set units 0
set net_count 0
while {[gets $channel line] >= 0} {
    set words [tokens $line]
    if {![llength $words]} continue
    switch -- [lindex $words 0] {
        UNITS {
            set units [lindex $words 3]
            continue
        }
        COMPONENTS - PINS - NETS - SPECIALNETS {
            if {[llength $words] == 3} {
                set section [lindex $words 0]
                continue
            }
        }
        END {
            set section ""
            continue
        }
    }
    if {$section ni {COMPONENTS PINS NETS}} continue
    append statement " $line"
    if {[lindex $words end] ne ";"} continue
    set words [tokens $statement]
    set statement ""
    switch -- $section {
        COMPONENTS {
            set master([lindex $words 1]) [lindex $words 2]
        }
        PINS {
            set index [lsearch -exact $words NET]
            set port_net([lindex $words 1]) [lindex $words $index+1]
        }
        NETS {
            set name [lindex $words 1]
            incr net_count
            set position 2
            set connections {}
            while {[lindex $words $position] eq "("} {
                lappend connections [lrange $words $position+1 $position+2]
                incr position 4
            }
            set pins($name) $connections
            set length($name) {}
            set layer ""
            set last {}
            foreach word [lrange $words $position end] {
                if {$word in {ROUTED NEW FIXED COVER}} {
                    set layer ""
                    set last {}
                    set expect layer
                    continue
                }
                if {[info exists expect] && $expect eq "layer"} {
                    set layer $word
                    set expect point
                    continue
                }
                if {$word in {RECT VIRTUAL}} {
                    set skip 1
                    continue
                }
                if {$word eq "("} {
                    set point {}
                    continue
                }
                if {$word eq ")"} {
                    if {[info exists skip]} {
                        unset skip
                        continue
                    }
                    if {[llength $last] && $layer ne ""} {
                        set run [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                        dict incr length($name) $layer $run
                    }
                    set last [lrange $point 0 1]
                    continue
                }
                if {[info exists point] && [llength $point] < 3 && [regexp {^(-?\d+|\*)$} $word]} {
                    if {$word eq "*"} {
                        set word [lindex $last [llength $point]]
                    }
                    lappend point $word
                }
            }
            unset -nocomplain expect point skip
        }
    }
}
close $channel
if {!$units || !$net_count} {
    puts "FAIL: $def_file has no units or no nets"
    exit 1
}
puts "read [array size master] cells and $net_count nets"

# Find each tree cell's output net
foreach name [array names pins] {
    foreach connection $pins($name) {
        lassign $connection cell pin
        if {$pin eq "Y" && [info exists master($cell)]} {
            set output($cell) $name
        }
    }
}
proc tree_cell {cell} {
    global master
    return [expr {[info exists master($cell)] && [regexp {^(BUF|INV|CKINV)} $master($cell)]}]
}

# Walk each clock from its port and judge the nets above the leaf buffers
set report [open $report_file w]
puts $report [format "%-10s %-44s %6s %9s %9s %9s  %s" clock net loads M6_um M7_um other_um verdict]
set failures 0
set judged 0
foreach port $clock_ports {
    if {![info exists port_net($port)]} {
        puts "FAIL: no net on the port $port"
        incr failures
        continue
    }
    set queue [list $port_net($port)]
    set upper_count 0
    while {[llength $queue]} {
        set queue [lassign $queue name]
        if {![info exists pins($name)]} {
            puts "FAIL: net $name is not in the DEF"
            incr failures
            continue
        }
        set loads {}
        foreach connection $pins($name) {
            lassign $connection cell pin
            if {$cell eq "PIN" || $pin eq "Y"} continue
            lappend loads $cell
        }
        set upper [expr {[llength $loads] > 0}]
        foreach cell $loads {
            if {![tree_cell $cell]} {
                set upper 0
            } elseif {[info exists output($cell)]} {
                lappend queue $output($cell)
            }
        }
        if {!$upper} continue
        incr upper_count
        incr judged
        set wire [dict create {*}$length($name)]
        foreach layer $upper_layers {
            set microns($layer) [expr {[dict exists $wire $layer] ? [dict get $wire $layer] / double($units) : 0.0}]
        }
        set other 0.0
        dict for {layer run} $wire {
            if {$layer ni $upper_layers} {
                set other [expr {$other + $run / double($units)}]
            }
        }
        set allowed [expr {$pin_drop_um * ([llength $loads] + 1)}]
        set routed [expr {$microns(M6) + $microns(M7) + $other > 0}]
        set fault ""
        if {!$routed} {
            set fault unrouted
        } elseif {$other > $allowed} {
            set fault [format "%.2f um off M6 and M7" $other]
        }
        set verdict ok
        if {$fault ne ""} {
            set verdict "FAIL $fault"
            incr failures
            puts "FAIL: $port net $name: $fault"
        }
        puts $report [format "%-10s %-44s %6d %9.2f %9.2f %9.2f  %s" $port $name [llength $loads] \
            $microns(M6) $microns(M7) $other $verdict]
    }
    puts "$port: $upper_count nets above the leaf buffers"
}
close $report
if {!$judged} {
    puts "FAIL: no clock net above the leaf buffers was found"
    incr failures
}
if {$failures} {
    puts "clock layer report: $failures of $judged upper clock nets fail, see $report_file"
    exit 1
}
puts "clock layer report: all $judged upper clock nets on M6 and M7, see $report_file"
