# ctt_chan power grid: M1 and M2 rails, M5 straps over cells and memories; the
# M5 straps are the partition's supply pins, which the top joins from M6
source [file dirname [info script]]/settings.tcl

load_stage $build/2_scan.odb $sdc_func

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows and straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Memories: the core's M5 straps run on across them and land on their M4
# rails. Straps of a grid of their own would end at the halo and leave each
# memory an island.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_names -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

save_stage $build/2_pdn.odb
