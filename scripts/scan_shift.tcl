# Netlist and scan chains of a stitched database, for the shift simulation
# Run by openroad -no_init -exit with ODB (or a DEF test case), OUT and, for
# ctt_top, CHAN_CHAINS (the partition's chains.txt)

set out $::env(OUT)
file mkdir $out
file delete $out/chains.txt
if {[file extension $::env(ODB)] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_def $::env(ODB)
} else {
  read_db $::env(ODB)
}
set block [ord::get_db_block]

# Chains of the partition, when it stands as a block in this netlist
set block_chains {}
if {[info exists ::env(CHAN_CHAINS)]} {
  set file [open $::env(CHAN_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) length (\d+) inverting (\d+)} $line -> k length inverting]} {
      dict set block_chains $k [list $length $inverting]
    }
  }
  close $file
}

# The chain stages that a net reaches directly or through buffers and
# inverters, each as {kind object inversions}
proc stages_of {net} {
  set found {}
  set queue [list [list $net 0 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions depth
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match DLL* $cell] && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        lappend found [list gate $inst $inversions]
      } elseif {$cell eq "ctt_chan" && [regexp {^scan_in\[(\d+)\]$} $pin -> k]} {
        lappend found [list block $iterm $inversions $k]
      } elseif {$depth < 8 && [regexp {^(BUF|HB|INV)} $cell -> kind]} {
        set step [expr {$kind eq "INV"}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  return $net
}

# Follow each chain from its scan_in port to a scan_out port
set lines {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} continue
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    set stages [stages_of $net]
    if {[llength $stages] != 1} {
      error "chain $k: after $flops flops, net [$net getName] reaches [llength $stages] chain stages"
    }
    lassign [lindex $stages 0] kind object through partition_chain
    incr inversions $through
    switch $kind {
      flop {
        incr flops
        incr inversions
        set net [output_net $object QN]
      }
      latch {
        incr latches
        set net [output_net $object Q]
      }
      gate {
        set net [output_net $object Y]
      }
      block {
        if {![dict exists $block_chains $partition_chain]} {
          error "chain $k enters [[$object getInst] getName] with no partition chains given"
        }
        lassign [dict get $block_chains $partition_chain] length inverting
        incr flops $length
        incr inversions $inverting
        set pin [[$object getInst] findITerm "scan_out\[$partition_chain\]"]
        set net [$pin getNet]
      }
      port {
        set end [$object getName]
      }
    }
  }
  if {$end ne "scan_out\[$k\]"} {
    error "chain $k from scan_in\[$k\] ends on $end"
  }
  lappend lines "chain $k length $flops inverting $inversions latches $latches"
}
if {![llength $lines]} {
  error "no scan_in ports"
}

write_verilog $out/netlist.v
set file [open $out/chains.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
