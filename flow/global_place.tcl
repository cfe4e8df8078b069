# Global placement of swale_dmc

source flow/setup.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* SDF* ICG* DHL* DLL*}

# Place once for the chain order
global_placement -density $::env(PLACE_DENSITY) -skip_io

source flow/scan_stitch.tcl

# Buffer the ports, then place again, timing-driven, with the chains in
# The port buffers are placed here with the rest, so that each stands by
# its pin. The placer's repairs only weight the nets and are taken back.
# Kept, they buffered 4,458 nets that break no limit once placement has
# spread their cells (7,640 cells, 376.9 um2), so the slew and load trees,
# scan_en's included, are left to the repair of the placement stage.
buffer_ports
global_placement -timing_driven -keep_resize_below_overflow 0 -incremental \
    -density $::env(PLACE_DENSITY)

source flow/flow_checks.tcl

write_db $out_dir/global.odb
write_def $out_dir/global.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $out_dir/swale_dmc.v
