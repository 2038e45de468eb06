# deliberate test bug: every logic cell of the partition but the spares swapped to SLVT
set odb [expr {[info exists ::env(FAULT_CHAN_ODB)] ? $::env(FAULT_CHAN_ODB) : "build/ctt_chan_1_1/6_final.odb"}]
read_db $odb
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} [[$inst getMaster] getName] -> base]} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $base] || [$inst isDoNotTouch]} continue
  set master [$db findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
puts "$swapped cells swapped to SLVT"
write_db $odb
