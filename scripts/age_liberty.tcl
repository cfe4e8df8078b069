#!/usr/bin/env tclsh
# Aged slow-corner Liberty

set out_dir [lindex $argv 0]
# Ten years of aging slow every cell by 8%. Only delay and output-transition
# tables are scaled: constraint, power and capacitance tables stay the kit's.
set factor [expr {[llength $argv] > 1 ? [lindex $argv 1] : 1.08}]
if {$out_dir eq ""} {
    puts stderr "usage: age_liberty.tcl OUTPUT_DIR ?FACTOR?"
    exit 2
}
if {![info exists env(FLOW_HOME)]} {
    puts stderr "FLOW_HOME is not set, so the kit's Liberty can't be found"
    exit 2
}
set kit_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc open_text {path mode {packed ""}} {
    set channel [open $path $mode]
    if {$packed eq ""} {
        set packed [string match *.gz $path]
    }
    if {$packed} {
        zlib push [expr {$mode eq "r" ? "gunzip" : "gzip"}] $channel
    }
    fconfigure $channel -translation lf -buffersize 1048576
    return $channel
}

# Scale every number inside the quoted strings of one line
proc scale_line {line factor} {
    set result ""
    set start 0
    while {[set open [string first \" $line $start]] >= 0} {
        set close [string first \" $line [expr {$open + 1}]]
        if {$close < 0} {
            error "unbalanced quote in values line: $line"
        }
        append result [string range $line $start $open]
        set numbers {}
        foreach word [split [string range $line [expr {$open + 1}] [expr {$close - 1}]] ,] {
            set word [string trim $word]
            if {![string is double -strict $word]} {
                error "not a number in a delay table: '$word'"
            }
            lappend numbers [format %.6g [expr {$word * $factor}]]
        }
        append result [join $numbers ", "] \"
        set start [expr {$close + 1}]
    }
    append result [string range $line $start end]
    return $result
}

# Drop the clock gates' arc condition
# The kit's ICG clock arcs hold a when condition on ENA and SE. With ENA or SE
# held at 1 by case analysis, as test_mode holds SE in shift mode, a timer
# then passes no clock edge through the gate and leaves every register
# behind it untimed. The fresh corners are read with the same condition
# removed, so the aged copy drops it too.
set gate_arcs 0

proc age_file {source target factor} {
    set in [open_text $source r]
    set out [open_text $target.tmp w [string match *.gz $target]]
    set table ""
    set in_values 0
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*library\s*\(\s*([^\s)]+)\s*\)} $line -> name]} {
            set line [string map [list $name ${name}_aged] $line]
        } elseif {[regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line]} {
            set line ""
            incr ::gate_arcs
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
            incr scaled
        } elseif {$table ne "" && [regexp {^\s*values\s*\(} $line]} {
            set in_values 1
        }
        if {$in_values} {
            set line [scale_line $line $factor]
            if {[string first ")" $line] >= 0 && [string first ";" $line] >= 0} {
                set in_values 0
                set table ""
            }
        }
        puts $out $line
    }
    close $in
    close $out
    file rename -force $target.tmp $target
    return $scaled
}

file mkdir $out_dir
set groups {AO INVBUF OA SEQ SIMPLE}
set flavours {LVT SLVT RVT}

foreach flavour $flavours {
    foreach group $groups {
        set found [glob -nocomplain $kit_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            puts stderr "expected one SS library for $group $flavour in $kit_dir, found [llength $found]"
            exit 1
        }
        set source [lindex $found 0]
        regsub {\.lib(\.gz)?$} [file tail $source] {_aged.lib.gz} name
        puts "aging $group $flavour: [file tail $source] -> $name"
        set count [age_file $source $out_dir/$name $factor]
        if {$count == 0} {
            puts stderr "no delay or transition table found in $source"
            exit 1
        }
        puts "  $count tables scaled by $factor"
    }
}
if {$gate_arcs == 0} {
    puts stderr "no clock gate arc condition found to drop"
    exit 1
}
puts "$gate_arcs clock gate arc conditions dropped"
puts "aged libraries written to $out_dir"
