# ctt_top hold misses across the hierarchy, for the top's hold ECO: one mode
# at the fast corner, the top's netlist and SPEF of an ECO stage with the
# routed partition's netlist and SPEF in each of its four places, timed as
# flat timing does (scripts/timing_session.tcl).
# sta -no_init -exit with LEVEL=flat, MODE, CORNER=FF, CHAN_OUT, TOP_OUT, OUT,
# FLOW_HOME, ECO_LIST and ECO_HOLD_MARGIN (ps) in the environment.
#
# The partition's timing views carry no on-chip variation, so a path from a
# host port into a partition register reads more hold slack on them than
# here (h0_treq_desc[6] into u_chan0's allocator: +8.1 ps on the views,
# -0.7 ps here). Each endpoint under the margin is written with its
# shortfall against the top's pin where the delay can go: the endpoint
# itself when it is the top's, else the partition pin where its path last
# enters the endpoint's partition. A path that starts inside that partition
# has no such pin and is listed as left to the partition.

set session_key eco_flat_hold
source [file dirname [info script]]/../../scripts/timing_session.tcl

set list_file $::env(ECO_LIST)
set margin [expr {double($::env(ECO_HOLD_MARGIN))}]

proc partition_of {name} {
  if {[regexp {^(u_chan[0-9])/} $name -> partition]} {
    return $partition
  }
  return ""
}

set shortfalls [dict create]
set left {}
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  incr count
  set endpoint [get_full_name [$path_end pin]]
  set shortfall [expr {$margin - [ps [$path_end slack]]}]
  set partition [partition_of $endpoint]
  if {$partition eq ""} {
    set target $endpoint
  } else {
    # The last pin of the path outside the endpoint's partition drives the
    # top's net into it; the partition's pin on that net takes the delay
    set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    if {[lindex $pins 0] ne $endpoint} {
      set pins [lreverse $pins]
    }
    if {[lindex $pins 0] ne $endpoint} {
      error "eco flat hold: the path to $endpoint does not end there"
    }
    # From the endpoint back, the first pin outside its partition
    set driver ""
    foreach pin $pins {
      if {[partition_of $pin] ne $partition} {
        set driver $pin
        break
      }
    }
    set target ""
    if {$driver ne ""} {
      set net [get_nets -of_objects [get_pins -quiet $driver]]
      if {$net eq ""} {
        set net [get_nets -quiet [get_full_name [get_ports -quiet $driver]]]
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[regexp "^$partition/\[^/\]+$" $name]} {
          set target $name
        }
      }
      if {$target eq ""} {
        error "eco flat hold: no pin of $partition on the net of $driver (endpoint $endpoint)"
      }
    }
  }
  if {$target eq ""} {
    lappend left [format "%s %.1f" $endpoint $shortfall]
    continue
  }
  if {![dict exists $shortfalls $target] || [dict get $shortfalls $target] < $shortfall} {
    dict set shortfalls $target $shortfall
  }
}

set list [open $list_file.tmp w]
dict for {target shortfall} $shortfalls {
  puts $list [format "%s %.1f" $target $shortfall]
}
close $list
file rename -force $list_file.tmp $list_file

set file [open $list_file.left w]
puts $file [join $left \n]
close $file

set file [open $list_file.wns w]
# The worst of the groups' worst paths
set worst 1e9
foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
  set worst [expr {min($worst, [ps [$path_end slack]])}]
}
puts $file [format "%.1f" $worst]
close $file
puts "eco flat hold $mode $corner: $count endpoints under $margin ps, [dict size $shortfalls] top pins, [llength $left] left to the partition"
