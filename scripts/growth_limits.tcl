# Limits that the buffered nets of a stage break without their repeaters

# Sourced by scripts/cell_growth.tcl after it has classified the stage. Every
# net with repeaters added by layout is joined again: its leaves go back on
# the root's net and the repeaters of its tree, those of synthesis included,
# are removed. The timer then reports, at SS_aged in the functional mode,
# which of these nets break the transition, load or fanout limit with
# placement wires, and which already with pin loads alone. A net that breaks
# none was buffered for timing or wire length.
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Collect the nets to join, by root
proc dict_value {dictionary key} {
    return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}]
}
set roots {}
set area_of {}
foreach inst [$block getInsts] {
    if {[is_original $inst] || ![is_repeater $inst]} continue
    set root [root_of $inst]
    if {[lindex $root 0] in {cell port}} {
        dict incr roots $root
        set master [$inst getMaster]
        dict set area_of $root [expr {[dict_value $area_of $root] \
            + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# Gather a tree's repeaters and leaves from the root's net
proc tree {net} {
    set repeaters {}
    set pins {}
    set ports {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend repeaters $inst
            lassign [tree [output_net $inst]] below_repeaters below_pins below_ports
            lappend repeaters {*}$below_repeaters
            lappend pins {*}$below_pins
            lappend ports {*}$below_ports
        } else {
            lappend pins $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend ports $bterm
        }
    }
    return [list $repeaters $pins $ports]
}

# Join each net
set span {}
set fanout {}
set root_of_net {}
dict for {root count} $roots {
    lassign $root kind name
    if {$kind eq "cell"} {
        set net [output_net [$block findInst $name]]
    } else {
        set net [[$block findBTerm $name] getNet]
    }
    if {$net eq "NULL"} continue
    lassign [tree $net] repeaters pins ports
    foreach inst $repeaters {
        foreach iterm [$inst getITerms] {
            set below [$iterm getNet]
            $iterm disconnect
            if {$below ne "NULL" && $below ne $net && ![llength [$below getITerms]] && ![llength [$below getBTerms]]} {
                odb::dbNet_destroy $below
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach iterm $pins {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach bterm $ports {
        if {[$bterm getNet] ne $net} {
            set old [$bterm getNet]
            $bterm disconnect
            $bterm connect $net
            if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                odb::dbNet_destroy $old
            }
        }
    }
    dict set root_of_net [$net getName] $root
    dict set fanout $root [expr {[llength $pins] + [llength $ports]}]
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm $ports {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs]} {
        dict set span $root [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    } else {
        dict set span $root 0.0
    }
}
puts "$stage: [dict size $root_of_net] nets joined without their repeaters"

# Hold the input slew of every root cell at 20 ps
# A joined net with a huge slew would otherwise pass it on through the next
# cell and make the nets behind it look broken too.
set root_cells [lmap root [dict values $root_of_net] {
    if {[lindex $root 0] ne "cell"} continue
    string map {[ \\[ ] \\]} [lindex $root 1]
}]
set root_inputs [get_pins -of_objects [get_cells $root_cells] -filter "direction == input"]
if {[llength $root_inputs] < [llength $root_cells]} {
    fail "found [llength $root_inputs] input pins on [llength $root_cells] root cells"
}
set_assigned_transition 20 $root_inputs

# Judge the limits on the joined nets, with pin loads alone, then with wires
# Pin loads alone are what a netlist without placement shows. A leaf that is
# itself a root cell's input shows the held slew, so such a net is judged at
# its other pins.
proc read_violations {report_file} {
    set in [open $report_file]
    set section ""
    set broken {}
    while {[gets $in line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> limit]} {
            set section $limit
            continue
        }
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} [string trimright $line] -> pin_name]} {
            fail "unread line in $report_file: $line"
        }
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $pin_name]
        }
        if {![llength $pin]} {
            fail "no pin or port $pin_name, read from $report_file"
        }
        set net_name [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $::root_of_net $net_name]} {
            dict set broken [dict get $::root_of_net $net_name] $section 1
        }
    }
    close $in
    if {$section eq ""} {
        fail "no limit section in $report_file"
    }
    return $broken
}
set report_file [file join $out_dir ${stage}_limits_pins.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file
set broken_by_pins [read_violations $report_file]
estimate_parasitics -placement
set report_file [file join $out_dir ${stage}_limits.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file
set broken [read_violations $report_file]

# Sum up by class: nets, cells and area by the first limit each net breaks
set summary {}
dict for {root count} $roots {
    if {![dict exists $fanout $root]} continue
    set class [classify $root]
    set limit timing
    foreach kind {capacitance slew fanout} {
        if {[dict exists $broken $root $kind]} {
            set limit $kind
            break
        }
    }
    set kinds [list $limit all]
    if {[dict exists $broken_by_pins $root]} {
        lappend kinds {by pins}
    }
    foreach kind $kinds {
        dict incr summary "$class\t$kind\tnets"
        dict incr summary "$class\t$kind\tcells" $count
        dict set summary "$class\t$kind\tarea" [expr {[dict_value $summary "$class\t$kind\tarea"] \
            + [dict get $area_of $root]}]
    }
    dict incr summary "$class\tall\tleaves" [dict get $fanout $root]
}
set out [open [file join $out_dir ${stage}_limit_nets.tsv] w]
puts $out "root\tclass\tcells\tarea\tleaves\tspan_um\tlimit\tby_pins"
dict for {root count} $roots {
    if {![dict exists $fanout $root]} continue
    set limit timing
    foreach kind {capacitance slew fanout} {
        if {[dict exists $broken $root $kind]} {
            set limit $kind
            break
        }
    }
    puts $out [join [list [lindex $root 1] [classify $root] $count [format %.4f [dict get $area_of $root]] \
        [dict get $fanout $root] [format %.1f [dict get $span $root]] $limit \
        [expr {[dict exists $broken_by_pins $root] ? "yes" : "no"}]] \t]
}
close $out

set out [open [file join $out_dir ${stage}_limits.tsv] w]
set header [list class leaves]
set fields {}
foreach kind {all capacitance slew fanout timing {by pins}} {
    foreach field {nets cells area} {
        lappend header "$kind $field"
        lappend fields "$kind\t$field"
    }
}
puts $out [join $header \t]
foreach class [lsort -unique [lmap key [dict keys $summary] {lindex [split $key \t] 0}]] {
    set row [list $class [dict_value $summary "$class\tall\tleaves"]]
    foreach field $fields {
        set value [dict_value $summary "$class\t$field"]
        lappend row [expr {[string match *area $field] ? [format %.1f $value] : $value}]
    }
    puts $out [join $row \t]
}
close $out
puts "growth report: $stage limits without repeaters written to [file join $out_dir ${stage}_limits.tsv]"
