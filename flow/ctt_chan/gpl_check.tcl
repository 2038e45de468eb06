# CI check of ctt_chan after global placement and scan stitch, in one mode (CHECK_MODE)
source [file dirname [info script]]/settings.tcl

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_scan.odb"}]
set failures 0

proc verdict {name problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  ... and [expr {[llength $problems] - 20}] more"
    }
  } else {
    puts "PASS $name"
  }
}

read_db $odb
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Constraints: a name that matches nothing is a warning of the SDC reader
utl::teeStringBegin
read_sdc [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]
set sdc_log [utl::teeStringEnd]
set unmatched {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|no match} $line]} {
    lappend unmatched [string trim $line]
  }
}
verdict "$mode: every constraint matches" $unmatched

# Endpoints. An endpoint that the timer lists as unconstrained still counts as
# constrained when a set_max_delay bounds its paths (an asynchronous input).
estimate_parasitics -placement
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set setup_log [utl::teeStringEnd]
set unconstrained {}
foreach line [split $setup_log "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne "" && [get_property $pin slack_max] < 1e29} continue
  lappend unconstrained $name
}
verdict "$mode: every endpoint is constrained" $unconstrained

# Memories
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set manufacturing_grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] != 3} {
  lappend illegal "[llength $macros] memories, not 3"
}
verdict "memories are placed legally" $illegal

# Supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    } elseif {[$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend unconnected "$net grid: $message"
  }
}
verdict "every supply pin is connected" $unconnected

if {$failures} {
  puts "gpl check ($mode): $failures failed"
  exit 1
}
puts "gpl check ($mode): all passed"
