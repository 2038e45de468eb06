# Detailed routing of an ECO on a routed level. The router can stop with
# DRT-1231 on a pin without an access point, on a net that the ECO didn't
# touch (in the partition's first ECO: the SE pin of an event queue register,
# 12 minutes in). The wires of that pin's net then go too, and the router runs
# again from the kept guides, up to six times.
proc eco_detailed_route {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 0} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    # The router prints the name as the database holds it, escapes and all
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco route: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco route: no net on $pin"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco route: $pin has no access point, the wires of [$net getName] go too (attempt $attempt)"
  }
  error "eco route: DRT-1231 after six attempts"
}
