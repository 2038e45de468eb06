# ctt_top release 1.1 finishing: slew repair on the routed top after its
# clock and hold ECO, then fill, supplies, the database, DEF and netlist for
# sign-off, as flow/ctt_top/final.tcl does for release 1.0. The functional
# ECO's cells come from synthesis without the flow's repair, so a register
# of release 1.0 that now also drives the patch's counter select broke the
# 320 ps slew limit (79 pins at SS, 474.8 ps at worst).
set lib_corners slow
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scripts/eco_route.tcl
source [file dirname [info script]]/../scripts/spares.tcl

load_stage $build/5_eco.odb $sdc_func
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_spef $build/5_eco.spef
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set setup_in [sta::worst_slack -max]
report_check_types -max_slew -violators > $build/reports/6_final_slew_in.rpt
puts [exec head -20 $build/reports/6_final_slew_in.rpt]

# Nets of release 1.0 that the ECO gave more than 16 new loads get a
# buffer for each group of up to 16 of them, grouped along x, so that the
# driver sees its old loads and the buffers. In sign-off every pin over the
# limit lay on one such net: u_regs.access_address[2] drives 14 old loads
# and 64 of the patch's select inputs.
set group_size 16
set slew_buffer BUFx4_ASAP7_75t_R
global_route -start_incremental
set buffered 0
set handled [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} continue
  set driver ""
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match eco_1_1_* [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "" || ![dict exists $before [[$driver getInst] getName]]} continue
  if {[string match eco_1_1_* [[$driver getInst] getName]] || [llength $new_loads] <= $group_size} continue
  set ordered [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $new_loads]
  for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
    set group [lrange $ordered $first [expr {$first + $group_size - 1}]]
    set pins [get_pins [lmap iterm $group {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    set name eco_1_1_slew_[incr buffered]
    insert_buffer -buffer_cell $slew_buffer -net [$net getName] -load_pins $pins -buffer_name $name -net_name ${name}_net
    dict set handled ${name}_net 1
  }
  dict set handled [$net getName] 1
  puts "eco final: [$net getName], [llength $new_loads] new loads behind [expr {($first) / $group_size}] buffers"
}

# A net still over the limit in either mode, scan enable and test mode free,
# gets a buffer halfway between its driver and the loads over the limit.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -violators > $build/reports/6_final_slew_left.rpt
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set slew_loads [dict create]
foreach line [split [exec cat $build/reports/6_final_slew_left.rpt] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
  if {$inst eq "NULL"} {
    error "eco final: no instance $inst_name over the slew limit"
  }
  set iterm [$inst findITerm $pin_name]
  dict lappend slew_loads [[$iterm getNet] getName] $iterm
}
# So does the wire from a partition's scan_out pin to its port buffer where
# it runs over 200 um, which the partition's func view, without scan arcs,
# leaves untimed here. In release 1.0 the wire from u_chan3's scan_out[0]
# to the scan_out[8] buffer (259 um) met the limit by 4.8 ps in shift, and
# sign-off of 1.1 read it 26.8 ps over.
set scan_wire_limit [dbu 200]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set load [[$iterm getInst] findITerm A]
    if {$load eq "NULL"} continue
    foreach source [[$load getNet] getITerms] {
      if {![$source isOutputSignal] || [[[$source getInst] getMaster] getName] ne $chan_master} continue
      set from [$source getBBox]
      set to [$load getBBox]
      if {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin]) > $scan_wire_limit} {
        dict lappend slew_loads [[$load getNet] getName] $load
      }
    }
  }
}
dict for {net_name loads} $slew_loads {
  if {[dict exists $handled $net_name]} continue
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco final: $net_name over the slew limit has no driving pin"
  }
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set lx 0.0
  set ly 0.0
  foreach iterm $loads {
    set box [$iterm getBBox]
    set lx [expr {$lx + ([$box xMin] + [$box xMax]) / 2.0}]
    set ly [expr {$ly + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set name eco_1_1_slew_[incr buffered]
  set pins [get_pins [lmap iterm $loads {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  insert_buffer -buffer_cell $slew_buffer -net $net_name -load_pins $pins -buffer_name $name -net_name ${name}_net
  # The buffer is the new driver of the loads, whatever name the command gave it
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  $buffer setLocation [expr {round(($x + $lx / [llength $loads]) / 2)}] [expr {round(($y + $ly / [llength $loads]) / 2)}]
  puts "eco final: $net_name, [llength $loads] loads over the slew limit behind [$buffer getName]"
}

# Each new buffer in the free span nearest the place that the repair chose,
# clear of every cell and of the M1 and M2 wires, as the functional ECO's
# cells were placed
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_insts $inst
  }
}
set points {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  $inst setPlacementStatus NONE
}
set free [spare_free_spans]
foreach point $points {
  lassign $point inst x y
  place_in_free_span $inst free $x $y
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new and resized cells lose their wires
set touched [dict create]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [[$inst getMaster] getName]} continue
    incr resized
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco final: [llength $new_insts] buffers added, $resized cells resized, [dict size $touched] nets rerouted"
global_route -end_incremental
set drc_report $build/reports/6_final_drc.rpt
eco_detailed_route $drc_report
set markers [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
if {$markers > 0} {
  error "eco final: the router left $markers markers, see $drc_report"
}

# Fill and the files for sign-off
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage $build/6_final.odb
file copy -force $build/6_final.odb $build/final.odb
write_def $build/final.def
# The netlist leaves out the cells without logic: fill, decap and taps
write_verilog -remove_cells [concat $filler_cells $tap_master] $build/final.v

# Extraction drops the router's patches, so it comes after the files above.
# The SDC's loads go in ahead of the parasitics.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage_timing $build/reports/6_final
report_check_types -max_slew -max_capacitance -violators > $build/reports/6_final_slew_out.rpt
puts [exec cat $build/reports/6_final_slew_out.rpt]
puts [format "eco final: setup %.1f ps before the repair, %.1f ps after (slow, the flow's extraction)" \
  $setup_in [sta::worst_slack -max]]
