# Synthesis of swale_dmc

set top swale_dmc
set out_dir $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Aged slow libraries, LVT first for units
foreach flavour {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavour}_SS_nldm_*_aged.lib.gz]
    }
}

# SRAM views go last, behind the cell libraries
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Physical views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cell choice
# LVT is the default flavour and SLVT may speed up late paths. RVT is kept
# for the hold buffers of layout and for the clock gates that the RTL places.
# DFFHQx4 and the other flops without a scan twin are barred, so that every
# flop can become an SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# Channels stay modules while they are built
# Every cell then carries its channel's name in the flat netlist, which the
# floorplan's regions use to keep each channel inside its slice.
set_keep_hierarchy dmc_channel

# Registers keep their names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Build
file mkdir $out_dir/reports
synthesize -stages $out_dir/stages
report_results > $out_dir/reports/results.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
