# Libraries and views at three corners

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Read the technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Read each corner's libraries, LVT first and SRAM views last
# SS_aged is the build's aged copy of the kit's SS release. TT and FF are
# the kit's own libraries of that same release, fresh, as sign-off reads them.
# CORNERS may name fewer, for a check that times one corner at a time.
set corners {SS_aged TT FF}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {LVT SLVT RVT} {
    dict for {group release} $releases {
        foreach corner $corners {
            if {$corner eq "SS_aged"} {
                set file $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavour}_SS_nldm_${release}_aged.lib.gz
            } else {
                set file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
            }
            read_liberty -corner $corner $file
        }
    }
}
foreach macro $::env(MACROS) {
    foreach corner $corners {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
