# Clock insertion delay by group of sinks

source flow/corners.tcl
if {[llength $corners] != 1} {
    error "time one corner at a time: CORNERS holds '$corners'"
}
set corner [lindex $corners 0]
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir/reports
proc fail {message} {
    puts "clock insertion report: FAIL at $::corner, $message"
    exit 1
}
if {![file isfile $::env(CHECK_DB)]} {
    fail "no database $::env(CHECK_DB)"
}

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Groups of clock gates, by instance name
# A sink behind a gate takes the gate's group, a sink on no gate the group of
# ungated registers. Gates that no pattern names form the group "other gates".
set gate_groups {
    {queue entry gates}   {u_ch*.u_queue.g_entry*}
    {bank row gates}      {u_ch*.g_bank*}
    {timing word gates}   {u_ch*.u_timing.g_word_gate*}
    {timing active gates} {u_ch*.u_timing.u_active_gate*}
}
proc gate_group {name} {
    foreach {group pattern} $::gate_groups {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return {other gates}
}
proc slice {name} {
    if {[regexp {^u_ch([0-9])\.} $name -> channel]} {
        return ch$channel
    }
    return centre
}

set block [ord::get_db_block]

# Walk each clock from its port to the sinks
# Buffers and inverters are passed, a clock gate is passed and names the
# group, and any other cell's clock pin is a sink: a register's, or an
# SRAM's clock pin. Each sink keeps the number of cells passed on its way
# and the input of the leaf cell that drives it, so that the arrival splits
# into the part above the leaf cell and the leaf cell with its wire.
set sinks {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set queue {}
    foreach port [get_property $clock sources] {
        lappend queue [list [get_nets -of_objects $port] {ungated registers} 0]
    }
    if {![llength $queue]} {
        fail "clock $clock_name has no source port"
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net group depth
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set leaf_input ""
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set leaf_input [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]
        }
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set cell_name [get_full_name $cell]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend queue [list [get_nets -of_objects $output] $group [expr {$depth + 1}]]
                }
            } elseif {[string match ICG* $master]} {
                lappend sinks [list $clock_name {clock gate inputs} $pin $cell_name $depth]
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend queue [list [get_nets -of_objects $output] [gate_group $cell_name] [expr {$depth + 1}]]
                }
            } elseif {[[[$block findInst $cell_name] getMaster] isBlock]} {
                lappend sinks [list $clock_name {SRAM clock pins} $pin $cell_name $depth $leaf_input]
            } else {
                lappend sinks [list $clock_name $group $pin $cell_name $depth $leaf_input]
            }
        }
    }
}
puts "$corner: [llength $sinks] clock sinks and gate inputs"

# Take each sink's rising arrival, early and late
# The early arrival carries the early derate and the late one the late
# derate, as the flow's latency report does.
set arrival {}
foreach sink $sinks {
    lassign $sink clock group pin cell depth leaf_input
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    dict lappend arrival [list $clock $group] [list $early $late]
    if {$group ni {{clock gate inputs}}} {
        dict lappend arrival [list $clock {all registers and SRAM pins}] [list $early $late]
        dict lappend arrival [list $clock "slice [slice $cell]"] [list $early $late]
        dict lappend arrival [list $clock [format "%2d cells from the port" $depth]] [list $early $late]
        if {$leaf_input ne ""} {
            set leaf_early [get_property $leaf_input arrival_min_rise]
            set leaf_late [get_property $leaf_input arrival_max_rise]
            dict lappend arrival [list $clock "at the leaf cell's input"] [list $leaf_early $leaf_late]
            dict lappend arrival [list $clock "through leaf cell and wire"] \
                [list [expr {$early - $leaf_early}] [expr {$late - $leaf_late}]]
        }
    }
    dict set latency_of [string map {\\ {}} [get_full_name $pin]] $late
}

# Trunk: the branch buffer's output
set trunk_pin [get_pins -quiet clock_branch_buffer/Y]
set trunk ""
if {[llength $trunk_pin]} {
    set trunk [get_property $trunk_pin arrival_max_rise]
}

# Write the table
proc stats {values index} {
    set list [lmap value $values {lindex $value $index}]
    set sum 0.0
    foreach value $list {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$list] [expr {$sum / [llength $list]}] [tcl::mathfunc::max {*}$list]]
}
set report [open $out_dir/reports/clock_insertion_$corner.txt w]
proc emit {line} {
    puts $::report $line
    puts $line
}
emit "Clock insertion at $corner, rising edge, ps (early arrival with the early derate, late with the late)"
emit [format "%-9s %-30s %6s %9s %9s %9s %9s" clock group sinks "early min" "late min" "late mean" "late max"]
foreach key [lsort [dict keys $arrival]] {
    set values [dict get $arrival $key]
    lassign [stats $values 0] early_min
    lassign [stats $values 1] late_min late_mean late_max
    emit [format "%-9s %-30s %6d %9.1f %9.1f %9.1f %9.1f" {*}$key [llength $values] $early_min $late_min \
        $late_mean $late_max]
}
if {$trunk ne ""} {
    emit [format "core_clk trunk to the branch buffer's output: %.1f ps late" $trunk]
}
foreach clock {core_clk ring_clk} {
    if {![dict exists $arrival [list $clock {all registers and SRAM pins}]]} {
        fail "no register or SRAM clock pin found on $clock"
    }
}

# Pair each hold cell's launching and capturing registers
# A hold cell is traced upstream through buffers, inverters and other hold
# cells to its driver, and downstream to the pins it feeds. Where both ends
# are registers, the capture's late arrival less the launch's is the skew
# that the hold cell stands against. Both are late arrivals, so that the
# derates, which the timer's own hold check adds, do not hide the tree's skew.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB[1-4]x)} [[$inst getMaster] getName]]
}
proc upstream {inst} {
    while {[is_repeater $inst]} {
        set driver ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst $driver
    }
    return $inst
}
proc downstream {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {[is_repeater $next]} {
                lappend found {*}[downstream $next]
            } else {
                lappend found [list $next [[$load getMTerm] getName]]
            }
        }
    }
    return $found
}
set pairs {}
set hold_cells 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr hold_cells
    set launch [upstream $inst]
    set launch_clock ""
    if {$launch ne ""} {
        set launch_clock [string map {\\ {}} "[$launch getName]/CLK"]
    }
    foreach leaf [lsort -unique [downstream $inst]] {
        lassign $leaf capture pin
        set capture_clock [string map {\\ {}} "[$capture getName]/CLK"]
        if {[[$capture getMaster] isBlock]} {
            set kind "SRAM pin"
        } else {
            set kind [expr {$pin in {SI D} ? [dict get {SI {scan in} D data} $pin] : "logic input"}]
        }
        if {$launch_clock eq "" || ![dict exists $latency_of $launch_clock] || ![dict exists $latency_of $capture_clock]} {
            dict incr pairs "$kind\tnot register to register"
            continue
        }
        set skew [expr {[dict get $latency_of $capture_clock] - [dict get $latency_of $launch_clock]}]
        set label "60 and over"
        foreach {bound name} {0 "under 0" 10 "0 to 10" 20 "10 to 20" 40 "20 to 40" 60 "40 to 60"} {
            if {$skew < $bound} {
                set label $name
                break
            }
        }
        dict incr pairs "$kind\t$label"
    }
}
emit ""
emit "Hold cells by the pin they feed and the skew from launch to capture (late arrivals), ps"
emit "$hold_cells hold cells; a cell that feeds several pins counts once for each"
foreach key [lsort [dict keys $pairs]] {
    emit [format "%-12s %-26s %6d" {*}[split $key \t] [dict get $pairs $key]]
}
# Weigh the skew on the worst paths within core_clk
# Each path counts the capture's late arrival less the launch's. A positive
# skew lends setup time and takes hold time, so a setup path whose slack less
# that skew falls below zero relies on it, and so does a hold path whose
# slack plus that skew falls below zero to hold it the other way.
set core_clk [get_clocks core_clk]
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -from $core_clk -to $core_clk -group_path_count 2000 \
        -endpoint_path_count 1 -sort_by_slack]
    set counted 0
    set helped 0
    set reliant 0
    set skews {}
    foreach end $ends {
        set launch [string map {\\ {}} [get_full_name [get_property $end startpoint]]]
        set endpoint [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
        regsub {/[^/]+$} $launch /CLK launch
        regsub {/[^/]+$} $endpoint /CLK capture
        if {![dict exists $latency_of $launch] || ![dict exists $latency_of $capture]} continue
        set skew [expr {[dict get $latency_of $capture] - [dict get $latency_of $launch]}]
        set slack [get_property $end slack]
        incr counted
        lappend skews $skew
        if {$skew > 0} {
            incr helped
        }
        if {($check eq "setup" && $slack - $skew < 0) || ($check eq "hold" && $slack + $skew < 0)} {
            incr reliant
        }
    }
    if {!$counted} {
        fail "no register to register $check path of core_clk was found"
    }
    lassign [stats [lmap skew $skews {list $skew}] 0] skew_min skew_mean skew_max
    emit ""
    emit [format "Worst %d %s paths within core_clk: skew %.1f to %.1f ps, mean %.1f; %d with the capture later, %d that\
        fail with the skew taken out" $counted $check $skew_min $skew_max $skew_mean $helped $reliant]
}
close $report
puts "clock insertion report: $corner written to $out_dir/reports/clock_insertion_$corner.txt"
