# deliberate test bug: record bank B turned to MY, its pins facing east
read_db build/ctt_chan/3_scan.odb

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks $inst
  }
}
set bank [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] 1]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM
puts "[$bank getName] turned to [$bank getOrient]"
write_db build/ctt_chan/3_scan.odb
