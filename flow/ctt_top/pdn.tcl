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

pdngen

save_stage $build/2_pdn.odb
