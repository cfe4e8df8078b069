# Timing ECO on the routed swale_dmc

set out_dir $::env(STAGE_DIR)
file mkdir $out_dir/reports
set hold_margin 10
set setup_margin 0

# Read the routed figures of each corner and mode
set figures [dict create]
set table [open $::env(TIMING_TABLE)]
foreach line [split [read $table] \n] {
    if {[regexp {^before\s+(\S+)\s+(\S+)\s+setup\s+(\S+)\s+hold\s+(\S+)\s+limits\s+(\d+)$} $line \
            -> corner mode setup hold over]} {
        dict set figures "$corner $mode" [list $setup $hold $over]
    }
}
close $table
foreach corner {SS_aged FF} {
    foreach mode {func shift} {
        if {![dict exists $figures "$corner $mode"]} {
            puts "eco: FAIL, no routed figures at $corner in $mode in $::env(TIMING_TABLE)"
            exit 1
        }
    }
}

# Decide what misses the flow's margins
set worst_setup 1e30
set worst_hold 1e30
set limits 0
dict for {scene values} $figures {
    lassign $values setup hold over
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    incr limits $over
}
set repairs {}
if {$worst_hold < $hold_margin} {
    lappend repairs hold
}
if {$worst_setup < $setup_margin} {
    lappend repairs setup
}
if {$limits} {
    lappend repairs limits
}
puts [format "routed: setup %.1f ps, hold %.1f ps, %d pins over a limit; margins setup %.1f ps, hold %.1f ps" \
    $worst_setup $worst_hold $limits $setup_margin $hold_margin]

# Pass the routed database on where nothing misses
if {![llength $repairs]} {
    puts "eco: nothing misses the margins, the routed database is passed on unchanged"
    file copy -force $::env(ROUTE_DB) $out_dir/eco.odb
    file copy -force [file rootname $::env(ROUTE_DB)].def $out_dir/eco.def
    exit 0
}
puts "eco: repairing [join $repairs {, }]"

source flow/corners.tcl
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* SDF* ICG* DHL* DLL*}
set rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

# Print slack of each loaded corner, in ps
proc report_slack {step} {
    foreach scene {SS_aged FF} {
        set handle [sta::find_scene $scene]
        puts [format "%s: %-8s setup %8.1f hold %8.1f" $step $scene \
            [expr {1e12 * [sta::worst_slack_scene $handle max]}] \
            [expr {1e12 * [sta::worst_slack_scene $handle min]}]]
    }
}
report_slack "eco session before"

# Note each cell's master and place, and each signal net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Repair on the extracted wires
# Hold cells are freed and the case analysis of scan_en and test_mode lifted,
# as in the routing stage, so that shift paths are repaired too. Pin swaps,
# clones and buffer removal are left out, and the make include adds the
# options that keep the layout tool from moving cells, so that every change
# is a new or a resized cell.
set repair_options [concat {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal} $::env(ECO_REPAIR_OPTIONS)]
set hold_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
    HB4xp67_ASAP7_75t_R}
set mode_ports [get_ports {scan_en test_mode}]
global_route -start_incremental
unset_dont_use $hold_cells
unset_case_analysis $mode_ports

# Repair hold to 2 ps past the margin
# On the first ECO of r09 the sessions of one corner read hold 0.2 ps worse
# than this session, and sign-off's own extraction 0.65 ps worse again, so
# the margin holds at sign-off only with that much in hand.
if {"hold" in $repairs} {
    repair_timing -hold -hold_margin [expr {$hold_margin + 2}] {*}$::env(ECO_HOLD_OPTIONS) {*}$repair_options
}

# Repair setup in the functional mode, then limits in both
if {"setup" in $repairs} {
    set_case_analysis 0 $mode_ports
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options
    unset_case_analysis $mode_ports
}
if {"limits" in $repairs} {
    repair_design
}
set_case_analysis 0 $mode_ports
set_dont_use $hold_cells

# Legalise the new and resized cells alone
# Every other cell is LOCKED for the legaliser and gets its own status back
# after it, so that the rest of the routed layout stays where it is.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] &&
            [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend locked $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $locked {
    $inst setPlacementStatus $status
}
check_placement -verbose

# Sort the changed cells, by master
set changed {}
set added [dict create]
set resized [dict create]
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set present $name 1
    if {![dict exists $cells $name]} {
        dict incr added $master
        lappend changed $inst
        continue
    }
    lassign [dict get $cells $name] old_master old_location
    if {$master ne $old_master} {
        dict incr resized "$old_master to $master"
        lappend changed $inst
    } elseif {[$inst getLocation] ne $old_location} {
        incr moved
        lappend changed $inst
    }
}
set removed 0
foreach name [dict keys $cells] {
    if {![dict exists $present $name]} {
        incr removed
    }
}
set count 0
foreach value [dict values $added] {
    incr count $value
}
puts "cells added: $count, resized: [dict size $resized] masters, moved: $moved, removed: $removed"
dict for {master number} $added {
    puts "  added $master: $number"
}
dict for {change number} $resized {
    puts "  resized $change: $number"
}

# Take the wires off every net whose pins changed or moved
set touched [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets rerouted: [dict size $touched]"

# Route the touched nets again
# A pin that the router finds no access to (DRT-1231) can lie on a net that
# was not touched. Its net loses its wires too, and the route is run again.
global_route -end_incremental
set drc_report $out_dir/reports/eco_drc.rpt
if {[catch {detailed_route -output_drc $drc_report} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set blocked 0
    foreach word [regexp -all -inline {\S+/\S+} $message] {
        set iterm [$block findITerm [string trim $word ".,;:'\""]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            odb::dbWire_destroy [[$iterm getNet] getWire]
            incr blocked
        }
    }
    puts "router found no access to a pin, $blocked nets to route again"
    if {!$blocked} {
        error $message
    }
    detailed_route -output_drc $drc_report
}

# Check antennas
set antennas [check_antennas -report_file $out_dir/reports/antennas.txt]
if {$antennas} {
    repair_antennas
    detailed_route -output_drc $drc_report
    set antennas [check_antennas -report_file $out_dir/reports/antennas.txt]
}
puts "antenna violations: $antennas"

# Save before extraction, which drops the router's patches
write_db $out_dir/eco.odb
write_def $out_dir/eco.def

extract_parasitics -for_timing -ext_model_file $rules
report_slack "eco session after"
source flow/stage_reports.tcl

# Stop on violations the router left
source flow/router_violations.tcl
stop_on_router_violations $drc_report
