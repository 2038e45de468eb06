# Clock arrivals by domain, and balancing of whole domains by delay buffers

# Clock pins of the registers and memories of one clock (clock gates aside),
# found once per clock since balancing adds no sink
proc domain_sinks {clock_name} {
  global domain_sink_cache
  if {[info exists domain_sink_cache($clock_name)]} {
    return $domain_sink_cache($clock_name)
  }
  set sinks {}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne $clock_name} continue
    lappend sinks $pin
  }
  set domain_sink_cache($clock_name) $sinks
  return $sinks
}

# Late arrival at the slow corner, derates included
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc arrival_stats {pins} {
  set values [lsort -real [lmap pin $pins {pin_arrival $pin}]]
  set count [llength $values]
  if {$count == 0} {
    error "no clock sinks"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list $count [lindex $values 0] [expr {$sum / $count}] [lindex $values end]]
}

proc domain_mean {clock_name} {
  return [lindex [arrival_stats [domain_sinks $clock_name]] 2]
}

proc report_domain_arrivals {title} {
  global clock_domains
  puts "Clock arrivals at the slow corner, $title (ps)"
  puts [format "%-10s %6s %8s %8s %8s %8s" clock sinks min mean max spread]
  foreach clock_name $clock_domains {
    lassign [arrival_stats [domain_sinks $clock_name]] count low mean high
    puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock_name $count $low $mean $high [expr {$high - $low}]]
  }
}

# The point where a domain's delay goes in: the clock pin of the gate that
# makes the clock, or else the domain's own register pins, net by net
proc domain_delay_points {clock_name} {
  set clock [get_clocks $clock_name]
  if {[get_property $clock is_generated]} {
    set gate [get_cells -of_objects [get_property $clock sources]]
    return [list [get_pins -of_objects $gate -filter "name == CLK"]]
  }
  set by_net [dict create]
  foreach pin [domain_sinks $clock_name] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return [dict values $by_net]
}

proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set count [llength $pins]
  return [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
}

# Adds one buffer stage at a time ahead of each early domain until its mean
# arrival lies within the tolerance of the latest domain's
proc balance_domains {domains cell tolerance} {
  set means [dict create]
  foreach clock_name $domains {
    dict set means $clock_name [domain_mean $clock_name]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  foreach clock_name $domains {
    set stage 0
    set step 0.0
    set mean [domain_mean $clock_name]
    while {$target - $mean > max($tolerance, 0.6 * $step)} {
      if {[incr stage] > 40} {
        error "$clock_name: no balance after 40 stages"
      }
      foreach pins [domain_delay_points $clock_name] {
        set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
        set name clock_balance_${clock_name}_${stage}_[incr added]
        insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
          -location [pins_centre $pins] -buffer_name $name -net_name ${name}_net
      }
      estimate_parasitics -placement
      set later [domain_mean $clock_name]
      set step [expr {$later - $mean}]
      set mean $later
    }
    puts [format "%s: %d stages, mean %.1f ps against %.1f" $clock_name $stage [domain_mean $clock_name] $target]
  }
  return $added
}
