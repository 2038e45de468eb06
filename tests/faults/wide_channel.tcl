# deliberate test bug: u_chan1 moved 4 um east, leaving a 14 um channel after u_chan0
set odb [expr {[info exists ::env(FAULT_TOP_ODB)] ? $::env(FAULT_TOP_ODB) : "build/ctt_top_1_1/6_final.odb"}]
read_db $odb
set block [ord::get_db_block]

set partition [$block findInst u_chan1]
lassign [$partition getLocation] x y
set status [$partition getPlacementStatus]
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
$partition setPlacementStatus $status
puts "u_chan1 at [$partition getLocation]"
write_db $odb
