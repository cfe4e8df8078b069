# Static IR drop estimate

source flow/corners.tcl
if {$corners ne "TT"} {
    error "the drop is estimated at TT alone: CORNERS holds '$corners'"
}
set out_dir $::env(IR_DIR)
file mkdir $out_dir
set supply 0.7
set limit_pct 2.0

# Landing grid of the specification, in um
set pitch 40.0
set offset 20.0

read_db $::env(IR_DB)
set block [ord::get_db_block]

# Rebuild the grid from another script, if one is given
# Every special wire and pin shape of both supplies is removed first, since
# the grid's pins are not drawn again over old ones. The band variables
# that the script reads are taken from the floorplan's record.
if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
    set plan [open $::env(IR_PLAN)]
    foreach {key value} [read $plan] {
        set plan_value($key) $value
    }
    close $plan
    set band_period $plan_value(band_period_um)
    set band_width $plan_value(band_width_um)
    set band_offset $plan_value(band_offset_um)
    foreach name {VDD VSS} {
        foreach bterm [[$block findNet $name] getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
        foreach swire [[$block findNet $name] getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
    puts "grid rebuilt from $::env(IR_GRID)"
    source $::env(IR_GRID)
}

# Read the power that the specification adds to each macro, in mW
# It comes from the macro_mw line of the sign-off limits, as sign-off adds it
# to the macros' table power.
set macro_extra [dict create]
set limits [open $::env(IR_LIMITS)]
set found 0
while {[gets $limits line] >= 0} {
    if {[regexp {^\s*macro_mw\s*=\s*\{(.*)\}} $line -> entries]} {
        foreach entry [split $entries ,] {
            if {![regexp {^\s*(\S+)\s*=\s*([0-9.eE+-]+)\s*$} $entry -> master milliwatts]} {
                error "unread macro_mw entry '$entry' in $::env(IR_LIMITS)"
            }
            dict set macro_extra $master [expr {$milliwatts * 1e-3}]
        }
        set found 1
    }
}
close $limits
if {!$found} {
    error "no macro_mw line in $::env(IR_LIMITS)"
}

# Take each instance's power at the workload
set table [open $::env(IR_POWER)]
gets $table header
if {[lindex [split $header \t] 5] ne "total_w"} {
    error "no total_w column in $::env(IR_POWER)"
}
set placed 0
set missing 0
set total 0.0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage power
    if {[$block findInst $name] eq "NULL"} {
        incr missing
        continue
    }
    if {[dict exists $macro_extra $cell]} {
        set power [expr {$power + [dict get $macro_extra $cell]}]
    }
    set_pdnsim_inst_power -inst $name -power $power -corner TT
    set total [expr {$total + $power}]
    incr placed
}
close $table
puts [format "powers of %d instances, %.2f mW, %d names not in the layout" $placed [expr {$total * 1e3}] $missing]
set unset [expr {[llength [$block getInsts]] - $placed}]
if {$unset > 0} {
    puts "$unset instances of the layout have no power in the table and take the computed one"
}

# Find the M9 straps of a supply as centre x, bottom, top and width
proc m9_straps {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}] \
                [expr {([$wire xMax] - [$wire xMin]) / double($dbu)}]]
        }
    }
    if {![llength $straps]} {
        error "$name has no M9 strap"
    }
    return $straps
}

# Cut the M9 straps of a supply down to stubs
# Each stub runs from a landing point up to the next M8 strap of the supply
# (down to the last one at the top), and the rest of M9 and the pins on it
# are removed. This models a solver that carries no current along M9
# between M8 crossings, as sign-off's current file of r09 shows, so that
# the estimate bounds sign-off's figure from above.
proc cut_m9_to_stubs {name points} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set m9 [[ord::get_db_tech] findLayer M9]
    set rows {}
    set target {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "M8"} {
                lappend rows [list [$wire yMin] [$wire yMax]]
            } elseif {$layer eq "M9"} {
                set target $swire
                odb::dbSBox_destroy $wire
            }
        }
    }
    foreach bterm [[$block findNet $name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    set stubs 0
    foreach point $points {
        lassign $point x y width
        set y_dbu [expr {round($y * $dbu)}]
        set next {}
        foreach row $rows {
            if {[lindex $row 1] >= $y_dbu && ($next eq "" || [lindex $row 1] < [lindex $next 1])} {
                set next $row
            }
        }
        if {$next eq ""} {
            foreach row $rows {
                if {$next eq "" || [lindex $row 1] > [lindex $next 1]} {
                    set next $row
                }
            }
        }
        set half [expr {round($width * $dbu / 2.0)}]
        set x_dbu [expr {round($x * $dbu)}]
        odb::dbSBox_create $target $m9 [expr {$x_dbu - $half}] [expr {min($y_dbu - $half, [lindex $next 0])}] \
            [expr {$x_dbu + $half}] [expr {max($y_dbu + $half, [lindex $next 1])}] STRIPE
        incr stubs
    }
    puts "$name: M9 cut to $stubs stubs"
}

# Write the sources of a supply
# At the landing points each point of the grid moves to the nearest M9
# strap of the supply. With IR_SOURCES=straps the whole of every strap is
# held, a source every 2 um along it.
proc write_sources {name voltage file} {
    global pitch offset
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_x [expr {[[$block getDieArea] xMax] / double($dbu)}]
    set die_y [expr {[[$block getDieArea] yMax] / double($dbu)}]
    set straps [m9_straps $name]
    set points {}
    if {$::env(IR_SOURCES) eq "straps"} {
        foreach strap $straps {
            lassign $strap x y0 y1 width
            for {set y [expr {$y0 + 1.0}]} {$y < $y1} {set y [expr {$y + 2.0}]} {
                lappend points [list $x $y $width]
            }
        }
    } elseif {$::env(IR_SOURCES) eq "landing"} {
        for {set y $offset} {$y <= $die_y} {set y [expr {$y + $pitch}]} {
            for {set x $offset} {$x <= $die_x} {set x [expr {$x + $pitch}]} {
                set best {}
                foreach strap $straps {
                    if {$best eq "" || abs([lindex $strap 0] - $x) < abs([lindex $best 0] - $x)} {
                        set best $strap
                    }
                }
                lassign $best strap_x y0 y1 width
                if {$y < $y0 || $y > $y1} {
                    error "$name has no M9 strap at y $y near x $x"
                }
                lappend points [list $strap_x $y $width]
            }
        }
    } else {
        error "IR_SOURCES must be landing or straps, not '$::env(IR_SOURCES)'"
    }
    if {[info exists ::env(IR_M9_STUBS)] && $::env(IR_M9_STUBS)} {
        cut_m9_to_stubs $name $points
    }
    set channel [open $file w]
    foreach point $points {
        lassign $point x y size
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
    }
    close $channel
    puts "$name: [llength $points] sources on [llength $straps] M9 straps"
}

# Solve each supply and report its worst drop
set failed 0
foreach {name voltage} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $name -voltage $voltage -corner TT
    write_sources $name $voltage $out_dir/$name.vsrc
    analyze_power_grid -net $name -corner TT -vsrc $out_dir/$name.vsrc \
        -voltage_file $out_dir/$name.voltage.csv -enable_em -em_outfile $out_dir/$name.current.csv

    # Find the worst pin and map the drop in 20 um bins
    set channel [open $out_dir/$name.voltage.csv]
    gets $channel
    set worst -1.0
    array unset bin
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        lassign [lrange $fields end-2 end] x y volts
        set drop [expr {abs($volts - $voltage)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at "[lindex $fields 0] ($x, $y)"
        }
        set key [expr {int($x / 20)}],[expr {int($y / 20)}]
        if {![info exists bin($key)] || $drop > $bin($key)} {
            set bin($key) $drop
        }
    }
    close $channel
    if {$worst < 0} {
        error "no pin voltage in $out_dir/$name.voltage.csv"
    }
    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct <= $limit_pct ? "pass" : "fail"}]
    if {$verdict eq "fail"} {
        incr failed
    }
    puts [format "IR estimate %s %s: %.3f %% (at most %.1f), %.1f mV at %s" \
        $verdict $name $pct $limit_pct [expr {$worst * 1e3}] $worst_at]
    puts "$name drop map, mV, 20 um bins, north row first"
    for {set row 7} {$row >= 0} {incr row -1} {
        set text [format "%4d" [expr {$row * 20}]]
        for {set column 0} {$column < 15} {incr column} {
            if {[info exists bin($column,$row)]} {
                append text [format " %5.1f" [expr {$bin($column,$row) * 1e3}]]
            } else {
                append text "     -"
            }
        }
        puts $text
    }
}
puts "IR estimate: $failed of 2 supplies over the limit"
if {$failed} {
    exit 1
}
