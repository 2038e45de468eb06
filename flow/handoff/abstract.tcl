# LEF abstract of one routed level: openroad -no_init -exit flow/handoff/abstract.tcl
# with LAYOUT_DB, SUPPLY_LAYER and ABSTRACT in the environment
read_db $::env(LAYOUT_DB)

# Every layer that the level routes on is blocked over the level's shapes,
# so the chip router keeps to the pins and the supply straps
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT).tmp

# Supply pins
# The writer adds to VDD and VSS a sliver wherever a lower rail or strap ends
# at the die edge. Those lie under the obstructions, and the chip grid joins
# the straps alone, so each supply pin keeps only its SUPPLY_LAYER shapes.
set supply_layer $::env(SUPPLY_LAYER)
set input [open $::env(ABSTRACT).tmp]
set output [open $::env(ABSTRACT) w]
puts $output "# [[ord::get_db_block] getName] abstract, generated from $::env(LAYOUT_DB) by flow/handoff/abstract.tcl"
set supply ""
set layer ""
set kept 0
while {[gets $input line] >= 0} {
  if {[regexp {^  PIN (VDD|VSS)$} $line -> supply]} {
    set layer ""
  } elseif {$supply ne "" && $line eq "  END $supply"} {
    set supply ""
  } elseif {$supply ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {$layer ne $supply_layer} continue
  } elseif {$supply ne "" && [regexp {^\s+RECT } $line]} {
    if {$layer ne $supply_layer} continue
    incr kept
  }
  puts $output $line
}
close $input
close $output
file delete $::env(ABSTRACT).tmp
if {$kept == 0} {
  file delete $::env(ABSTRACT)
  error "no supply strap on $supply_layer in the abstract"
}
puts "abstract $::env(ABSTRACT): $kept supply straps on $supply_layer"
