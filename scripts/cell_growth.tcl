# Cells of one stage by the net they serve

# Classes of the cells that layout adds
# Rows are tried in order and the first that matches takes the cell. A cell
# row matches the instance name, a master row the cell of the instance or of
# its root, a driver row the name of the register or port at the root of the
# net, a load row the pins at its leaves (instance and pin), and the cross row
# a net whose root and leaves lie in more than one slice. A cell that layout
# built in place of logic has no slice in its name, so it counts neither as
# root nor as leaf. Registers are named as in the RTL, with the mapping
# suffix ($_DFF_P_ and the like) cut off. Each net row must match at least
# one net of every stage, so that a row left behind by a change of the RTL
# fails.
set classes {
    {clock tree}                cell    {clkbuf_* clock_*}
    {clock tree}                driver  {core_clk ring_clk *.u_cell}
    hold                        cell    {hold*}
    {restructured logic}        cell    {remap*}
    constants                   master  {TIE*}
    scan_en                     driver  {scan_en}
    test_mode                   driver  {test_mode}
    test_mode                   load    {*.u_cell/SE}
    resets                      driver  {core_rst_n ring_rst_n u_core_rst_sync.* u_ring_rst_sync.* core_port_block*
                                         core_rst_unit* ring_block ring_rst u_ring.u_core_rst_sync.*}
    {clock-gate enables}        load    {*.u_cell/ENA}
    {timing swap}               driver  {u_fsw.tt_swap* u_ch*.u_timing.swapped}
    {descriptor and tag fields} driver  {u_ch*.u_queue.g_entry* u_ch*.u_intake.request* u_ch*.u_queue.tag_read*
                                         u_ch*.u_command.tag_*}
    {queue age matrix}          driver  {u_ch*.u_queue.g_pair_row*}
    {bank machines}             driver  {u_ch*.g_bank*}
    ports                       port    {}
    {between slices}            cross   {}
}

set stage $::env(GROWTH_STAGE)
set database $::env(GROWTH_DB)
set out_dir $::env(GROWTH_DIR)
proc fail {message} {
    puts "growth report: FAIL at $::stage, $message"
    exit 1
}
if {![file isfile $database]} {
    fail "no database $database"
}

# Read the stage, or link the synthesized netlist
# GROWTH_LIMITS asks for the limits step at the end, which times the stage.
set limits [expr {[info exists ::env(GROWTH_LIMITS)] && $::env(GROWTH_LIMITS)}]
if {[file extension $database] eq ".v"} {
    source flow/setup.tcl
    read_verilog $database
    link_design swale_dmc
} else {
    if {$limits} {
        source flow/setup.tcl
    }
    read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "$stage: [llength [$block getInsts]] instances in $database"

# Take the synthesized cells' names, unless this is synthesis
set original {}
if {$stage ne "synth"} {
    set file [file join $out_dir synth.tsv]
    if {![file isfile $file]} {
        fail "no table of the synthesized cells in $file"
    }
    set in [open $file]
    gets $in
    while {[gets $in line] >= 0} {
        dict set original [lindex [split $line \t] 0] 1
    }
    close $in
}
proc is_original {inst} {
    return [expr {$::stage eq "synth" || [dict exists $::original [$inst getName]]}]
}

# Walk buffer trees
# Buffers and inverters of synthesis are walked like those of layout, because
# synthesis drives most registers through an inverter after QN.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB[1-4]x)} [[$inst getMaster] getName]]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return none
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Find the root of a repeater: the first cell upstream that is not one, or a port
array set root_of {}
proc root_of {inst} {
    set name [$inst getName]
    if {[info exists ::root_of($name)]} {
        return $::root_of($name)
    }
    set root "cell $name"
    if {[is_repeater $inst]} {
        set net [input_net $inst]
        lassign [expr {$net eq "NULL" ? "none" : [net_driver $net]}] kind driver
        if {$kind eq "none"} {
            set root none
        } elseif {$kind eq "port"} {
            set root "port [$driver getName]"
        } else {
            set root [root_of [$driver getInst]]
        }
    }
    set ::root_of($name) $root
    return $root
}

# Collect the leaves of a root: pins and ports past every repeater
proc leaves {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend found {*}[leaves [output_net $inst]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend found "port [$bterm getName]"
        }
    }
    return $found
}
proc slice {name} {
    if {[regexp {^u_ch([0-9])\.} $name -> channel]} {
        return ch$channel
    }
    return centre
}

# Classify a root by the net rows of the table
array set class_of {}
set matched [lrepeat [expr {[llength $classes] / 3}] 0]
proc classify {root} {
    if {[info exists ::class_of($root)]} {
        return $::class_of($root)
    }
    lassign $root kind name
    set key [regsub {\$_.*$} $name {}]
    set master ""
    if {$kind eq "cell"} {
        set inst [$::block findInst $name]
        set net [output_net $inst]
        set master [[$inst getMaster] getName]
    } elseif {$kind eq "port"} {
        set net [[$::block findBTerm $name] getNet]
    } else {
        set net NULL
    }
    set loads [leaves $net]
    set class other
    set row 0
    foreach {name_of_class match patterns} $::classes {
        set hit 0
        switch $match {
            master {
                foreach pattern $patterns {
                    if {[string match $pattern $master]} {
                        set hit 1
                        break
                    }
                }
            }
            driver {
                foreach pattern $patterns {
                    if {[string match $pattern $key]} {
                        set hit 1
                        break
                    }
                }
            }
            load {
                foreach pattern $patterns {
                    if {[lsearch -glob $loads $pattern] >= 0} {
                        set hit 1
                        break
                    }
                }
            }
            port {
                set hit [expr {$kind eq "port" || [lsearch -glob $loads {port *}] >= 0}]
            }
            cross {
                if {$kind eq "cell"} {
                    set homes [lsort -unique [lmap load $loads {
                        set leaf [file dirname $load]
                        if {[string match {port *} $load] || ![is_original [$::block findInst $leaf]]} continue
                        slice $leaf
                    }]]
                    if {[is_original $inst]} {
                        lappend homes [slice $key]
                    }
                    set hit [expr {[llength [lsort -unique $homes]] > 1}]
                }
            }
        }
        if {$hit} {
            set class $name_of_class
            lset ::matched $row [expr {[lindex $::matched $row] + 1}]
            break
        }
        incr row
    }
    set ::class_of($root) $class
    return $class
}

# Classify every net of the design at its root
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
        classify "port [$bterm getName]"
    }
}
set physical {^(TAPCELL|FILLER|DECAP)}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $physical [$master getName]] || [is_repeater $inst]} continue
    if {[output_net $inst] ne "NULL"} {
        classify "cell [$inst getName]"
    }
}
puts "$stage: [array size class_of] nets classified at their roots"
set stale {}
set row 0
foreach {name_of_class match patterns} $classes {
    if {$match ni {cell master} && ![lindex $matched $row]} {
        lappend stale "row $row ($name_of_class, $match $patterns)"
    }
    incr row
}
if {[llength $stale]} {
    fail "[llength $stale] rows of the class table match no net: [join $stale {; }]"
}

# Write every standard cell with its class and root
set out [open [file join $out_dir $stage.tsv] w]
puts $out "instance\tmaster\tarea_um2\tclass\troot"
set cells 0
set added 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $physical [$master getName]]} continue
    set name [$inst getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {[is_original $inst]} {
        puts $out [join [list $name [$master getName] [format %.6f $area] synthesized -] \t]
        continue
    }
    incr added
    set class ""
    set row 0
    foreach {name_of_class match patterns} $classes {
        if {$match in {cell master}} {
            set subject [expr {$match eq "cell" ? $name : [$master getName]}]
            foreach pattern $patterns {
                if {[string match $pattern $subject]} {
                    set class $name_of_class
                    break
                }
            }
            if {$class ne ""} {
                lset matched $row [expr {[lindex $matched $row] + 1}]
                break
            }
        }
        incr row
    }
    set root [root_of $inst]
    if {$class eq ""} {
        set class [expr {$root eq "none" ? "other" : [classify $root]}]
    }
    puts $out [join [list $name [$master getName] [format %.6f $area] $class [lindex $root 1]] \t]
}
close $out

# Write what each row matched: nets for net rows, added cells for cell rows
# A master row counts both.
set out [open [file join $out_dir $stage.rows] w]
set row 0
foreach {name_of_class match patterns} $classes {
    puts $out [join [list $row $name_of_class $match [lindex $matched $row]] \t]
    incr row
}
close $out
puts "$stage: $cells standard cells, $added added by layout"
if {$limits} {
    source scripts/growth_limits.tcl
}
puts "growth report: $stage read, $cells cells written to [file join $out_dir $stage.tsv]"
