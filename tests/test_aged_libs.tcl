#!/usr/bin/env tclsh
# Aged Liberty against the kit

set factor 1.08
set scaled_kinds {cell_rise cell_fall rise_transition fall_transition}
set kept_kinds {rise_constraint fall_constraint rise_power fall_power}
# One cell in this many is compared in full.
set sample_every 4

if {![info exists env(FLOW_HOME)]} {
    puts "FAIL: FLOW_HOME is not set"
    exit 1
}
set kit_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set files $argv
if {![llength $files]} {
    foreach flavour {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain build/libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_*_aged.lib.gz]
            if {[llength $found] != 1} {
                puts "FAIL: no aged library for $group $flavour in build/libs"
                exit 1
            }
            lappend files [lindex $found 0]
        }
    }
}

proc open_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -buffersize 1048576
    return $channel
}

# Collect the numbers of every listed table kind in the sampled cells,
# keyed by cell, kind and the table's order within the cell.
proc read_tables {path kinds every} {
    set channel [open_text $path]
    set tables [dict create]
    set cell ""
    set cell_count 0
    set kind ""
    set in_values 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*([^\s)]+)\s*\)} $line -> name]} {
            set cell [expr {$cell_count % $every == 0 ? $name : ""}]
            incr cell_count
            set order [dict create]
            continue
        }
        if {$cell eq ""} continue
        if {[regexp {^\s*([a-z_]+)\s*\(} $line -> word] && $word in $kinds} {
            set kind $word
            dict incr order $kind
            set key [list $cell $kind [dict get $order $kind]]
            dict set tables $key {}
            continue
        }
        if {$kind ne "" && [regexp {^\s*values\s*\(} $line]} {
            set in_values 1
        }
        if {$in_values} {
            foreach {whole text} [regexp -all -inline {"([^"]*)"} $line] {
                foreach word [split $text ,] {
                    dict lappend tables $key [string trim $word]
                }
            }
            if {[string match *)*\;* $line]} {
                set in_values 0
                set kind ""
            }
        }
    }
    close $channel
    return [list $tables $cell_count]
}

# Count the clock gate arc conditions that the aged copy must drop
proc count_gate_conditions {path} {
    set channel [open_text $path]
    set count [regexp -all -line {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"} [read $channel]]
    close $channel
    return $count
}

set failures 0
foreach aged $files {
    if {![file exists $aged]} {
        puts "FAIL: $aged is missing"
        incr failures
        continue
    }
    set kit_name [string map {_aged.lib.gz .lib} [file tail $aged]]
    set kit [glob -nocomplain $kit_dir/$kit_name $kit_dir/$kit_name.gz]
    if {[llength $kit] != 1} {
        puts "FAIL: no kit library matches $aged"
        incr failures
        continue
    }
    puts "comparing [file tail $aged] with [file tail [lindex $kit 0]]"
    set kinds [concat $scaled_kinds $kept_kinds]
    lassign [read_tables [lindex $kit 0] $kinds $sample_every] kit_tables kit_cells
    lassign [read_tables $aged $kinds $sample_every] aged_tables aged_cells

    # Check the table lists agree
    if {$kit_cells != $aged_cells || [dict size $kit_tables] != [dict size $aged_tables]} {
        puts "FAIL: $aged has $aged_cells cells and [dict size $aged_tables] sampled tables, the kit $kit_cells and [dict size $kit_tables]"
        incr failures
        continue
    }
    if {[dict size $kit_tables] == 0} {
        puts "FAIL: no table sampled in $aged"
        incr failures
        continue
    }

    # Compare each sampled number
    set bad 0
    set compared 0
    dict for {key expected} $kit_tables {
        if {![dict exists $aged_tables $key]} {
            puts "  missing table $key"
            incr bad
            continue
        }
        set actual [dict get $aged_tables $key]
        set scale [expr {[lindex $key 1] in $scaled_kinds ? $factor : 1.0}]
        if {[llength $actual] != [llength $expected]} {
            puts "  table $key has [llength $actual] values, the kit [llength $expected]"
            incr bad
            continue
        }
        foreach want $expected got $actual {
            set target [expr {$want * $scale}]
            if {abs($got - $target) > 1e-5 * abs($target) + 1e-4} {
                if {$bad < 5} {
                    puts "  table $key: $got where $target was expected"
                }
                incr bad
                break
            }
            incr compared
        }
    }
    if {$bad} {
        puts "FAIL: $bad tables of [file tail $aged] differ"
        incr failures
    } else {
        puts "  ok: [dict size $kit_tables] tables, $compared numbers"
    }

    # Check that the clock gates lost their arc condition
    set kit_conditions [count_gate_conditions [lindex $kit 0]]
    set aged_conditions [count_gate_conditions $aged]
    if {$aged_conditions} {
        puts "FAIL: [file tail $aged] keeps $aged_conditions of the kit's $kit_conditions clock gate arc conditions"
        incr failures
    } elseif {$kit_conditions} {
        puts "  ok: $kit_conditions clock gate arc conditions dropped"
    }
}

puts "[llength $files] libraries read, $failures failures"
exit [expr {$failures ? 1 : 0}]
