#!/usr/bin/env tclsh
# Cell growth by stage and class

lassign $argv growth_dir report_file
set stages [lrange $argv 2 end]
proc fail {message} {
    puts "growth report: FAIL, $message"
    exit 1
}
if {[llength $stages] < 2} {
    fail "give the growth folder, the report file and at least two stages"
}

# Read each stage's cells and the matches of each class row
set row_total {}
foreach stage $stages {
    foreach suffix {tsv rows} {
        if {![file isfile [file join $growth_dir $stage.$suffix]]} {
            fail "no $stage.$suffix in $growth_dir"
        }
    }
    set in [open [file join $growth_dir $stage.tsv]]
    gets $in
    set cells {}
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]]} {
            fail "unread line in $stage.tsv: $line"
        }
        lassign $fields name master area class root
        dict set cells $name [list $master $area $class $root]
    }
    close $in
    if {![dict size $cells]} {
        fail "$stage.tsv holds no cell"
    }
    set cells_of($stage) $cells
    set in [open [file join $growth_dir $stage.rows]]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 3]]} {
            fail "unread line in $stage.rows: $line"
        }
        lassign $fields row class match count
        dict set row_name $row "$class ($match)"
        dict incr row_total $row $count
    }
    close $in
}

# Every row must have matched something in some stage
set stale {}
dict for {row count} $row_total {
    if {!$count} {
        lappend stale "row $row, [dict get $row_name $row]"
    }
}
if {[llength $stale]} {
    fail "class rows that match nothing in any stage: [join $stale {; }]"
}

proc dict_get0 {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return 0
}
proc sum {delta kind} {
    set total 0
    dict for {key value} $delta {
        if {[lindex $key 0] eq $kind} {
            set total [expr {$total + $value}]
        }
    }
    return $total
}

# Compare each stage with the one before
# A cell is added when its name is new, removed when its name is gone, and
# resized when its master changed. Removed cells count in the class that
# they had, added and resized ones in the class that they have.
set classes {}
foreach stage $stages {
    dict for {name cell} $cells_of($stage) {
        dict set classes [lindex $cell 2] 1
    }
}
set classes [lsort [dict keys $classes]]
set totals {}
set previous ""
foreach stage $stages {
    set cells $cells_of($stage)
    set area 0.0
    dict for {name cell} $cells {
        set area [expr {$area + [lindex $cell 1]}]
    }
    set delta {}
    if {$previous ne ""} {
        set before $cells_of($previous)
        dict for {name cell} $cells {
            lassign $cell master size class
            if {![dict exists $before $name]} {
                dict incr delta "added $class"
                dict set delta "added_area $class" [expr {[dict_get0 $delta "added_area $class"] + $size}]
            } elseif {[lindex [dict get $before $name] 0] ne $master} {
                set change [expr {$size - [lindex [dict get $before $name] 1]}]
                dict set delta "sized_area $class" [expr {[dict_get0 $delta "sized_area $class"] + $change}]
            }
        }
        dict for {name cell} $before {
            if {![dict exists $cells $name]} {
                lassign $cell master size class
                dict incr delta "removed $class"
                dict set delta "removed_area $class" [expr {[dict_get0 $delta "removed_area $class"] + $size}]
            }
        }
    }
    set delta_of($stage) $delta
    dict set totals $stage [list [dict size $cells] $area]
    set previous $stage
}

# Write the tables
set out [open $report_file w]
proc emit {line} {
    puts $::out $line
    puts $line
}
emit "Standard cells by stage (taps, fill and macros aside), area in um2"
emit [format "%-13s %8s %9s %7s %7s %8s %8s %8s %8s" stage cells area added removed "area +" "area -" sizing "net"]
foreach stage $stages {
    lassign [dict get $totals $stage] count area
    set delta $delta_of($stage)
    set added_area [sum $delta added_area]
    set removed_area [sum $delta removed_area]
    set sized [sum $delta sized_area]
    emit [format "%-13s %8d %9.1f %7d %7d %8.1f %8.1f %+8.1f %+8.1f" $stage $count $area [sum $delta added] \
        [sum $delta removed] $added_area $removed_area $sized [expr {$added_area - $removed_area + $sized}]]
}

# Net cell count and area change of each class at each stage
set layout_stages [lrange $stages 1 end]
foreach {title kinds} {
    "Cells added less cells removed, by class and stage" {added removed}
    "Area change in um2 (added, removed and resized), by class and stage" {added_area removed_area sized_area}
} {
    emit ""
    emit $title
    set header [format "%-28s" class]
    foreach stage $layout_stages {
        append header [format " %12s" $stage]
    }
    emit "$header [format %12s total]"
    foreach class $classes {
        set line [format "%-28s" $class]
        set total 0
        foreach stage $layout_stages {
            set delta $delta_of($stage)
            if {[llength $kinds] == 2} {
                set value [expr {[dict_get0 $delta "added $class"] - [dict_get0 $delta "removed $class"]}]
                append line [format " %12d" $value]
            } else {
                set value [expr {[dict_get0 $delta "added_area $class"] - [dict_get0 $delta "removed_area $class"] \
                    + [dict_get0 $delta "sized_area $class"]}]
                append line [format " %12.1f" $value]
            }
            set total [expr {$total + $value}]
        }
        emit "$line [format [expr {[llength $kinds] == 2 ? "%12d" : "%12.1f"}] $total]"
    }
}

# Content of the last stage by class, and the roots with most added cells
set last [lindex $stages end]
emit ""
emit "Cells of $last by class"
emit [format "%-28s %8s %9s" class cells area]
set per_class {}
set per_root {}
dict for {name cell} $cells_of($last) {
    lassign $cell master size class root
    dict incr per_class "count $class"
    dict set per_class "area $class" [expr {[dict_get0 $per_class "area $class"] + $size}]
    if {$class ne "synthesized"} {
        dict incr per_root [list $class $root]
    }
}
foreach class $classes {
    emit [format "%-28s %8d %9.1f" $class [dict_get0 $per_class "count $class"] [dict_get0 $per_class "area $class"]]
}
emit ""
emit "Roots with the most cells added by layout in $last"
emit [format "%6s  %-28s %s" cells class root]
set ranked [lsort -integer -decreasing -stride 2 -index 1 $per_root]
foreach {key count} [lrange $ranked 0 39] {
    emit [format "%6d  %-28s %s" $count {*}$key]
}

# Limits of the joined nets, where a stage was timed for them
foreach stage $stages {
    set file [file join $growth_dir ${stage}_limits.tsv]
    if {![file isfile $file]} continue
    emit ""
    emit "Nets buffered at $stage, joined again: cells and area by the first limit each breaks"
    set columns "%-26s[string repeat { | %6s %6s %8s} 6]"
    emit [format $columns class nets cells area cap cells area slew cells area fanout cells area none cells area \
        pins cells area]
    set columns [string map {%6s %6d %8s %8.1f} $columns]
    set in [open $file]
    gets $in
    set sums {}
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        set values [lrange $fields 2 end]
        emit [format $columns [lindex $fields 0] {*}$values]
        set index 0
        foreach value $values {
            dict set sums $index [expr {[dict_get0 $sums $index] + $value}]
            incr index
        }
    }
    close $in
    emit [format $columns total {*}[dict values $sums]]
    emit "cap, slew, fanout: the first limit broken with placement wires; none: no limit broken;\
        pins: a limit broken with pin loads alone"
}
close $out
puts "growth report: [llength $stages] stages compared, written to $report_file"
