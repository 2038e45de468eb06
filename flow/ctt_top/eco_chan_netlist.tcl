# The routed partition's netlist for the top's ECO sessions across the
# hierarchy: the partition's database written without the cells that carry
# no logic (fill, decap and taps), as its sign-off netlist is.
# openroad -exit with CHAN_DB and NETLIST in the environment
read_db $::env(CHAN_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
if {![llength $physical]} {
  error "eco chan netlist: no fill, decap or tap masters found"
}
write_verilog -remove_cells $physical $::env(NETLIST).tmp
file rename -force $::env(NETLIST).tmp $::env(NETLIST)
