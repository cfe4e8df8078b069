# Clock tree cells, insertion and power

source flow/corners.tcl
if {[llength $corners] != 1} {
    error "time one corner at a time: CORNERS holds '$corners'"
}
set corner [lindex $corners 0]
set out_dir $::env(TREE_DIR)
file mkdir $out_dir
proc fail {message} {
    puts "clock tree report: FAIL at $::corner, $message"
    exit 1
}
if {![file isfile $::env(TREE_DB)]} {
    fail "no database $::env(TREE_DB)"
}

read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# Take parasitics as the stage left them
# A routed database is extracted, a globally routed one estimated from its
# routes, and a placed one from its placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set parasitics extracted
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "estimated from global routes"
} else {
    set parasitics "estimated from placement"
    estimate_parasitics -placement
}

# Walk each clock from its port
# Buffers, inverters and clock gates are passed and counted by their level,
# the number of such cells from the port up to and including them. Any other
# cell's clock pin is a sink.
proc kind {name master} {
    if {[string match ICG* $master]} {
        return "clock gate"
    }
    foreach {pattern label} {
        clock_root_buffer trunk clock_branch_buffer* trunk clock_slice_buffer_* trunk clock_repeater_buffer_* trunk clock_pad_buffer_* trunk
        clock_gate_buffer_* "gate buffer" clock_sram_buffer_* "SRAM buffer"
    } {
        if {[string match $pattern $name]} {
            return $label
        }
    }
    return "tree builder"
}
set cells {}
set sinks {}
set tree_cell_names {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set queue {}
    foreach port [get_property $clock sources] {
        lappend queue [list [get_nets -of_objects $port] 0 all]
    }
    if {![llength $queue]} {
        fail "clock $clock_name has no source port"
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level branch
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set cell_name [get_full_name $cell]
            if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
                set inst [$block findInst $cell_name]
                set area [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] \
                    * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
                lappend cells [list $clock_name [expr {$level + 1}] [kind $cell_name $master] $area]
                lappend tree_cell_names $cell_name
                if {[regexp {^clock_slice_buffer_([0-9])$} $cell_name -> channel]} {
                    set branch "slice ch$channel"
                }
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend queue [list [get_nets -of_objects $output] [expr {$level + 1}] $branch]
                }
            } else {
                lappend sinks [list $clock_name $pin $level $branch]
            }
        }
    }
}

# Count tree cells by clock, level and kind
set counts {}
foreach entry $cells {
    lassign $entry clock level kind area
    dict update counts [list $clock $level $kind] value {
        lassign [expr {[info exists value] ? $value : {0 0.0}}] count total
        set value [list [incr count] [expr {$total + $area}]]
    }
    dict update counts [list $clock all $kind] value {
        lassign [expr {[info exists value] ? $value : {0 0.0}}] count total
        set value [list [incr count] [expr {$total + $area}]]
    }
}

set report [open $out_dir/clock_tree_$corner.txt w]
proc emit {line} {
    puts $::report $line
    puts $line
}
emit "Clock trees of $::env(TREE_DB) at $corner, parasitics $parasitics"
emit ""
emit [format "%-9s %-6s %-14s %6s %10s" clock level kind cells "area um2"]
foreach key [lsort -dictionary [dict keys $counts]] {
    lassign [dict get $counts $key] count area
    emit [format "%-9s %-6s %-14s %6d %10.1f" {*}$key $count $area]
}
foreach clock {core_clk ring_clk} {
    set buffers 0
    set area 0.0
    foreach entry $cells {
        lassign $entry cell_clock level kind cell_area
        if {$cell_clock eq $clock && $kind ne "clock gate"} {
            incr buffers
            set area [expr {$area + $cell_area}]
        }
    }
    emit [format "%s: %d tree cells (buffers and inverters), %.1f um2" $clock $buffers $area]
}

# Take the sinks' rising arrival, early and late
set arrivals {}
foreach sink $sinks {
    lassign $sink clock pin level branch
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    dict lappend arrivals [list $clock all] [list $early $late $level]
    if {$branch ne "all"} {
        dict lappend arrivals [list $clock $branch] [list $early $late $level]
    }
    if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
        dict lappend arrivals [list $clock "SRAM pins"] [list $early $late $level]
    }
}
emit ""
emit "Insertion at the register and SRAM clock pins, rising edge, ps (early with the early derate, late with the late)"
emit [format "%-9s %-10s %6s %9s %9s %9s %9s %9s %7s" clock branch sinks "early min" "late min" "late mean" \
    "late max" "spread" levels]
foreach clock {core_clk ring_clk} {
    if {![dict exists $arrivals [list $clock all]]} {
        fail "no sink found on $clock"
    }
}
foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set early [lmap value $values {lindex $value 0}]
    set late [lmap value $values {lindex $value 1}]
    set levels [lmap value $values {lindex $value 2}]
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    emit [format "%-9s %-10s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %3d-%-3d" {*}$key [llength $values] \
        [tcl::mathfunc::min {*}$early] $late_min [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
        $late_max [expr {$late_max - $late_min}] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
}

# Find the slowest edge on the clock networks
set worst {none 0.0}
foreach entry [concat $sinks] {
    lassign $entry clock pin
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 1]} {
        set worst [list [get_full_name $pin] $slew]
    }
}
foreach cell [get_cells -quiet [lsort -unique $tree_cell_names]] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] ni {A Y CLK GCLK}} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > [lindex $worst 1]} {
            set worst [list [get_full_name $pin] $slew]
        }
    }
}
emit ""
emit [format "Slowest clock edge: %.1f ps at %s" [lindex $worst 1] [lindex $worst 0]]

# Sum the clock network's power
# Clocks switch twice a period and data nets take the default activity.
# The clock group holds the cells that drive clock nets, so the clock pins
# of registers and SRAMs fall in their own groups.
set power [sta::design_power [sta::find_scene $corner]]
emit ""
emit [format "Power at %s by group, mW: internal, switching, leakage, total" $corner]
foreach group {total sequential combinational clock macro} index {0 1 2 3 4} {
    set values [lrange $power [expr {4 * $index}] [expr {4 * $index + 3}]]
    emit [format "%-14s %9.3f %9.3f %9.3f %9.3f" $group {*}[lmap value $values {expr {1e3 * $value}}]]
}

# Price the part of the core_clk tree that no gate stops
# From the port through buffers and inverters, up to the clock gates and
# sinks: these cells switch in every cycle whatever the workload, so their
# power at every edge is what a tree's build changes. A leaf drives at least
# one gate or sink; the cells above drive only tree cells.
set free {}
set leaf_loads {}
set gates_on_free {}
set queue [list [$block findNet core_clk]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            lappend free $inst
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
            lappend gates_on_free $inst
        }
    }
}
if {![llength $free]} {
    fail "no buffer on core_clk ahead of its gates and sinks"
}
set classes {leaf {0 0.0 0.0 0} upper {0 0.0 0.0 0} gates {0 0.0 0.0 0}}
foreach inst [concat $free $gates_on_free] {
    set loads 0
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set class gates
    } else {
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                incr loads
            }
        }
        set class [expr {$loads ? "leaf" : "upper"}]
    }
    lassign [sta::instance_power [sta::find_instance [$inst getName]] [sta::find_scene $corner]] internal switching
    lassign [dict get $classes $class] count sum_internal sum_switching sum_loads
    dict set classes $class [list [incr count] [expr {$sum_internal + $internal}] \
        [expr {$sum_switching + $switching}] [expr {$sum_loads + $loads}]]
}
emit ""
emit "core_clk ahead of its gates, every edge at $corner, mW: cells, internal, switching, total, loads a cell"
foreach class {leaf upper gates} {
    lassign [dict get $classes $class] count internal switching loads
    emit [format "%-14s %6d %9.3f %9.3f %9.3f %6s" $class $count [expr {1e3 * $internal}] \
        [expr {1e3 * $switching}] [expr {1e3 * ($internal + $switching)}] \
        [expr {$class eq "leaf" ? [format %.1f [expr {double($loads) / $count}]] : "-"}]]
}
close $report
puts "clock tree report: $corner written to $out_dir/clock_tree_$corner.txt"
