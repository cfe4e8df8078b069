# Scan flop swap

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net on scan_en"
}

# Find the flops
# The kit has no scan flop with an asynchronous reset, so every register
# must be a plain DFFHQN, as synthesis maps them.
set flops {}
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_} $name]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        incr plain
        puts "no scan twin: [$inst getName] ($name)"
    }
}
if {$plain} {
    error "$plain registers have no scan twin"
}

# Replace each flop by its scan twin
# Every DFFHQNxN becomes the SDFHxN of the same flavour and name, with its
# D, CLK and QN nets and its region. The two masters differ in pins, so the
# flop is made anew rather than swapped. SE goes to scan_en here, and SI is
# joined when the chains are stitched after the first placement.
foreach inst $flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive flavour
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
}
global_connect
puts "swapped [llength $flops] flops for scan flops"
