# Routed layout with a weak clock buffer

# Swaps the buffer that drives the trunk for the smallest one, so that the
# trunk's slew passes 60 ps: the clock transition check must refuse it.
source flow/corners.tcl
read_db $::env(ROUTED_DB)
set buffer [[ord::get_db_block] findInst clock_root_buffer]
if {$buffer eq "NULL"} {
    error "no clock_root_buffer in $::env(ROUTED_DB)"
}
$buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
write_db $::env(WEAK_DB)
puts "wrote $::env(WEAK_DB) with clock_root_buffer as BUFx2"
