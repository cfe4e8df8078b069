# Scan chain stitching

# Give each clock domain its own chains
# Chains 0 to 30 hold the core_clk flops and chain 31 the ring_clk flops, so
# no chain changes clock and none needs a lockup latch.
set block [ord::get_db_block]
set chain_count 32
set ring_chain 31

# Sort the scan flops by clock domain
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}
set core_flops [scan_flops core_clk]
set ring_flops [scan_flops ring_clk]
set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
if {[llength $core_flops] + [llength $ring_flops] != $scan_total} {
    error "of $scan_total scan flops, [llength $core_flops] are on core_clk and [llength $ring_flops] on ring_clk"
}

# Order flops along horizontal strips, east and west in turn
set strip_height 5.4
proc serpentine {flops strip_height} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set strip [expr {int($y / ($strip_height * $dbu))}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]
}
set core_order [serpentine $core_flops $strip_height]
set ring_order [serpentine $ring_flops $strip_height]

# Cut the core order into equal chains
set core_chains [expr {$chain_count - 1}]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * [llength $core_order] / $core_chains}]
    set last [expr {($index + 1) * [llength $core_order] / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains $ring_order

# Keep synchronizer first stages off the chain ends
# A chain that ended there would show a metastable value at scan_out. The
# first stage of every synchronizer wrapper is named stage1.
proc synchronizer_first {inst} {
    return [string match *.stage1* [$inst getName]]
}
set moved 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    if {![llength $chain] || ![synchronizer_first [lindex $chain end]]} continue
    for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
        if {![synchronizer_first [lindex $chain $position]]} break
    }
    if {$position < 0} {
        error "chain $index holds only synchronizer first stages"
    }
    set swap [lindex $chain $position]
    lset chain $position [lindex $chain end]
    lset chain end $swap
    lset chains $index $chain
    incr moved
}

# Net on an output pin, made if the pin has none
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove a scan_out driver that only the tie-off needed
proc remove_unloaded {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

# Stitch scan_in[i], chain i and scan_out[i]
# SDFH has only QN, so every chain inverts at each flop.
set record [open $::env(STAGE_DIR)/chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    if {![llength $chain]} {
        error "chain $index is empty"
    }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
        remove_unloaded $old
    }
    set clock [expr {$index == $ring_chain ? "ring_clk" : "core_clk"}]
    puts $record "$index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $record
puts "stitched $chain_count chains: [llength $core_order] core_clk flops in $core_chains, [llength $ring_order] ring_clk flops in 1; $moved synchronizer stages moved off chain ends"
