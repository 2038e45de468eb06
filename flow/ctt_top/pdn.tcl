# ctt_top power grid: rails and M5 straps in the strips, then M6 and M7 over the
# whole die, landing on the partitions' M5 supply pins and the memories
source [file dirname [info script]]/settings.tcl

load_stage $build/2_scan.odb $sdc_func

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the top mesh. The supply pins are the M7 straps, where
# the chip's M8 grid feeds the block.
# pdngen's default M6 to M7 via arrays put cuts 34 nm apart, under the 45 nm
# that the kit's rules need, so those connections get a wider cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing 0.072 -pitch $rail_strap_pitch -offset $rail_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions: the mesh lands on their M5 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $chan_master -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Memories: M5 straps across them land on their M4 rails
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_names \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid memories -layer M5 -width $rail_strap_width -spacing 0.072 -pitch $rail_strap_pitch -offset $rail_strap_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}

# Pin band over each partition's north edge
# Signal wires drop to the partitions' north pins on M5 and M6. Straps on
# either layer at the pin edge left spacing markers that the router could not
# clear, so the M5 and M6 straps are cut around obstructions laid over the
# pins, from half the memories' pin clearance west of the first pin to as far
# east of the last, and the obstructions go again once the grid stands.
set chan [[ord::get_db] findMaster $chan_master]
set pin_west [microns [$chan getWidth]]
set pin_east 0.0
foreach mterm [$chan getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [$mterm getBBox]
  if {[$box yMax] == [$chan getHeight]} {
    set pin_west [expr {min($pin_west, [microns [$box xMin]])}]
    set pin_east [expr {max($pin_east, [microns [$box xMax]])}]
  }
}
set band_margin [expr {$memory_pin_clearance / 2}]
set band_obstructions {}
foreach partition [instances_of $chan_master] {
  set box [$partition getBBox]
  set x0 [expr {[microns [$box xMin]] + $pin_west - $band_margin}]
  set x1 [expr {[microns [$box xMin]] + $pin_east + $band_margin}]
  set edge [microns [$box yMax]]
  foreach layer {M5 M6} {
    lappend band_obstructions [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [dbu $x0] [dbu [expr {$edge - $pin_band_below}]] [dbu $x1] [dbu [expr {$edge + $pin_band_above}]]]
  }
}

pdngen

foreach obstruction $band_obstructions {
  odb::dbObstruction_destroy $obstruction
}

save_stage $build/2_pdn.odb
