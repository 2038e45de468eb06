# deliberate test bug: the last flop of partition chain 0 has its scan enable tied low
set odb [expr {[info exists ::env(FAULT_CHAN_ODB)] ? $::env(FAULT_CHAN_ODB) : "build/ctt_chan_1_1/6_final.odb"}]
read_db $odb
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# Back from scan_out[0] through the output gate and buffers
set net [[$block findBTerm "scan_out\[0\]"] getNet]
set flop [driver_of $net]
while {![string match SDFH* [[$flop getMaster] getName]]} {
  set input [expr {[string match DLL* [[$flop getMaster] getName]] ? "D" : "A"}]
  set flop [driver_of [[$flop findITerm $input] getNet]]
}

# Any tie-low net of the spares will do
set tie ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set tie [[$inst findITerm L] getNet]
    break
  }
}
if {$tie in {"" NULL}} {
  error "no tie-low net in the partition"
}

set enable [$flop findITerm SE]
$enable disconnect
$enable connect $tie
puts "scan enable of [$flop getName] on [$tie getName]"
write_db $odb
