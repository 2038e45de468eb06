# Loading and saving of stage databases

proc load_stage {odb sdc} {
  global platform_dir dont_use_cells
  read_db $odb
  set_dont_use $dont_use_cells
  read_sdc $sdc
  source $platform_dir/setRC.tcl
}

proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Timing of a stage: setup paths at the first corner loaded, hold paths at
# the last, and setup WNS and TNS for each capture clock
proc report_stage_timing {prefix} {
  global lib_corners
  file mkdir [file dirname $prefix]
  report_checks -path_delay max -corner [lindex $lib_corners 0] -group_path_count 50 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -corner [lindex $lib_corners end] -group_path_count 20 -digits 1 > $prefix.hold.rpt
  set summary [open $prefix.summary.rpt w]
  puts $summary [format "%-10s %10s %10s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  set groups [sta::path_group_names]
  foreach group $groups {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach pin [sta::endpoints] {
      set slack [sta::endpoint_slack $pin $group max]
      if {$slack > 1e29} continue
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst > 1e29} continue
    puts $summary [format "%-10s %10.1f %10.1f %10d" $group $worst $total $failing]
  }
  close $summary
  puts [exec cat $prefix.summary.rpt]
  report_tns -digits 1
  report_wns -digits 1
}
