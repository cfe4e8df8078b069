# Flow checks on a floorplan

source flow/setup.tcl
set out_dir $::env(STAGE_DIR)
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
source flow/flow_checks.tcl
